# DESIGN
export DESIGN ?= kettledrum
export LANES ?= 5
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS ?= 8

LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
MACROS = fakeram_256x64 fakeregfile_32x46

# LIBRARIES
# Every standard-cell view is the SS corner. The macros come last because the first file sets the units.
export VT_FLAVOURS ?= LVT RVT SLVT
export LIB_FILES = $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS = $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# SYNTHESIS
# DFFHQx4 has no scan twin, and SDF cells are swapped in after the floorplan.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*
export SLVT_MAX_SHARE = 0.32

# FLOORPLAN
export CORE_UTILIZATION = 0.62
export CORE_ASPECT = 1.3
export DIE_MARGIN = 1.0
export PLACE_SITE = asap7sc7p5t
# Signals keep off M1 and reach the cells' M1 pins by vias. A router wire on M1 across a pin can
# widen the metal over a V0, which breaks a rule of the kit's deck that the router does not check.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# MACROS
export MACRO_HALO = 2.0
export LANE_NAME_PATTERN = gen_lane\[([0-9]+)\]
export CAL_MACRO = fakeram_256x64
export LOOKAHEAD_MACRO = fakeregfile_32x46
export CAL_CHANNEL = 12.0          # pin edge to pin edge of a facing pair
export CAL_EAST_SHARE = 0.2        # of the width outside the band
export LOOKAHEAD_X_SHARE = 0.55    # of the width west of the band
export SPINE_WIDTH = 16.0          # control spine west of the band, for the rail code pins
export SPINE_UNITS = u_mbist_ctrl.*  # registers kept in the control spine

# POWER GRID
export TAPCELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export STRAP_PITCH = 5.4
export RAIL_STRAP_PITCH = 2.7
export TOP_STRAP_WIDTH = 1.6
export TOP_STRAP_PITCH = 10.0
export LOOKAHEAD_M6_PITCH = 2.7

# SCAN
export SCAN_FLOP_PATTERN = DFFHQNx*
export SCAN_CHAINS_PER_LANE = 4
# Each chain runs through bands of this height in um, eight rows of cells.
export SCAN_BAND = 2.16
export SCAN_ORDER ?= x
export SCAN_ENABLE_MAX_FANOUT = 64
# Setup slack kept in hand at placement for the clock tree and routing, in ps.
export SETUP_MARGIN = 20
export SCAN_EXCLUDE = *_sync.meta*
export BUS_REGION_PATTERN = u_ahb_slave.* u_regfile.*

# PLACEMENT
# Repairs may size scan flops and clock gates, so only the cells barred for congestion or scan stay out.
export LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx*
export PLACE_DENSITY = 0.70
export PLACE_SEED = 1

# CLOCK TREE
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_MAX_SKEW = 40
# Delay buffer ahead of the rail_clk port (flow/cts.tcl)
export RAIL_CLK_DELAY_CELL = BUFx2_ASAP7_75t_R
export CLOCK_WIRE_LAYER = M5
# Each macro clock buffer hangs on the net above a leaf, chosen by the distance from that leaf
# (leaf) or from the net's own driver (driver).
export MACRO_FEED ?= leaf
export HOLD_MARGIN = 10
# The clk_core trunk is placed by script and the tree builder makes only the regional trees.
# CLOCK_TRUNK = 0 gives the tree builder's whole tree instead.
export CLOCK_TRUNK ?= 1
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TRUNK_STEP = 90
export TRUNK_PAD_BUFFER = BUFx2_ASAP7_75t_SL
export TRUNK_PAD_DELAY = 15
# The trunk ECO (release 2.0) sets the pads again on the routed layout, up to two rounds, for these
# targets in ps: the clock report's limits of 60 and 25 less a margin for the difference between the
# layout tool's arrivals and the clock report's, which differ by 8 to 13 ps between regions.
export TRUNK_ECO_SKEW = 45
export TRUNK_ECO_PORT_SPREAD = 18
export TRUNK_ECO_ROUNDS = 2
# Local clock gates of the lanes hang in their lane's tree when LOCAL_GATES is set (release 2.1), each
# on a net up to LOCAL_GATE_LEVELS buffers above a leaf and within LOCAL_GATE_REACH um of the nearest
# such net, as a cell of LOCAL_GATE_CELLS and with the net's driver kept or swapped for a cell of
# LOCAL_GATE_FEED_CELLS, whichever keeps its flops and its lane's other sinks closest together.
export LOCAL_GATES ?=
export LOCAL_GATE_CELLS = ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
export LOCAL_GATE_REACH = 30
export LOCAL_GATE_LEVELS = 2
export LOCAL_GATE_FEED_CELLS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# With LOCAL_GATE_ECO the gates that lie more than LOCAL_GATE_ECO_BOUND ps outside their lane's range
# on the extracted routes are hung again on the routed layout (flow/local_gate_eco.tcl), in up to
# LOCAL_GATE_ECO_ROUNDS rounds. The bound keeps 1 ps from the clock report's 5 ps.
export LOCAL_GATE_ECO ?=
export LOCAL_GATE_ECO_BOUND = 4
export LOCAL_GATE_ECO_ROUNDS = 4
export LOCAL_GATE_ECO_ATTEMPTS = 6

# Sign-off's clock slew limit at TT on ASAP7, in ps. The local gate ECO may not add a clock pin over it.
export CLOCK_SLEW_LIMIT = 60

# ROUTING
export CLOCK_MIN_ROUTING_LAYER = M4
export ROUTING_ADJUSTMENT = 0.2
export ROUTE_TIME_LIMIT = 3600
export FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS
export GDS_ALLOW_EMPTY = fake.*
export GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ECO
# Spares are 1% of the logic cells, in clusters of eight with a tie cell to every four.
export SPARE_SHARE = 0.01
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_CLUSTER_SIZE = 8
export SPARE_PATTERN = spare_*
