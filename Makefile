SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# BLOCK AND RELEASE
# kettledrum is the five-lane block and kettledrum4 its four-lane derivative. Release 2.1 of both is
# built from rtl/, tb/, tests/ and design.json. The released layouts are rebuilt from frozen sources:
# release 2.0 of both blocks from releases/2.0, and RELEASE=1.0, 1.1 or 1.2 for kettledrum and
# RELEASE=1.3 for kettledrum4 from releases/1.0. The releases share a design name, so each level has
# a build folder of its own.
BLOCK ?= kettledrum
RELEASE ?= 2.1
LEVEL_DIRS := kettledrum/2.1:kettledrum kettledrum/2.0:kettledrum_2_0 kettledrum/1.0:kettledrum_1 \
    kettledrum/1.1:kettledrum_1 kettledrum/1.2:kettledrum_1 kettledrum4/2.1:kettledrum4 \
    kettledrum4/2.0:kettledrum4_2_0 kettledrum4/1.3:kettledrum4_1_3
level_dir = $(patsubst $(1)/$(2):%,build/%,$(filter $(1)/$(2):%,$(LEVEL_DIRS)))
export BUILD_DIR := $(call level_dir,$(BLOCK),$(RELEASE))
ifeq ($(BUILD_DIR),)
$(error BLOCK=kettledrum takes RELEASE 2.1, 2.0, 1.0, 1.1 or 1.2, and BLOCK=kettledrum4 takes RELEASE 2.1, 2.0 or 1.3)
endif
FROZEN_LINE := $(filter 1.%,$(RELEASE))
# The release whose frozen sources a level reads, empty for the current sources
FROZEN_RELEASE := $(if $(FROZEN_LINE),1.0,$(filter 2.0,$(RELEASE)))

# FROZEN SOURCES
# Every 1.x level reads releases/1.0 and every 2.0 level releases/2.0, never rtl/ or tb/. The folder
# is held to its sha256 list on every make run that copies or synthesizes from it, and make stops on
# a changed, missing or extra file. The stamp is rewritten only when the list changes, so a passing
# check remakes nothing.
FROZEN_DIR := releases/$(FROZEN_RELEASE)
FROZEN_LIST := releases/$(FROZEN_RELEASE).sha256
FROZEN_WORK := $(BUILD_DIR)/frozen
FROZEN_STAMP := $(FROZEN_WORK)/checked.sha
FROZEN_DESIGN := $(FROZEN_WORK)/design.json
FROZEN_REFUSAL := refused: $(FROZEN_DIR) differs from $(FROZEN_LIST), so no $(RELEASE) source is copied or synthesized
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

$(FROZEN_STAMP): FORCE
	@mkdir -p $(@D)
	@python3 scripts/check_frozen.py --root $(FROZEN_DIR) --list $(FROZEN_LIST) > $(@D)/check.txt \
	    || { cat $(@D)/check.txt; echo "$(FROZEN_REFUSAL)"; exit 1; }
	@tail -n 1 $(@D)/check.txt
	@{ echo $(FROZEN_DIR); cat $(FROZEN_LIST); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The frozen design file names its sources from its own folder, so a copy of it names them from the
# project root, as synthesis and sign-off read it.
$(FROZEN_DESIGN): $(FROZEN_STAMP) scripts/eco_design.py
	python3 scripts/eco_design.py $(FROZEN_DIR) --out $@

ifeq ($(BLOCK),kettledrum4)
include kettledrum4/config.mk
endif
include flow/config.mk

# Releases 2.0 and 2.1 place spares with the logic in both blocks, so that their later fixes can be
# metal-only, and keep their north and spine pins clear of their region ends and the scan_mode buffer
# tree from timing repair (flow/setup.tcl, case port trees) with the root muxes' select inverters
# beside their muxes (flow/clock_trunk.tcl), and set their trunk pads again on the routed layout
# (flow/trunk_eco.tcl). The 1.0 flow places none, so that its layout stays as released.
ifneq ($(filter 2.0 2.1,$(RELEASE)),)
export SPARES_AT_PLACE := 1
export PIN_CLEARANCE := 0.5
export CASE_PORT_TREES := scan_mode
export ROOT_SELECT_BESIDE := 1
export TRUNK_ECO := 1
endif

# Release 2.1 alone puts its local clock gates into the lane trees (flow/local_gates.tcl), so that the
# 2.0 layouts rebuild through the flow as released. Its rail_clk delay buffer is a BUFx2 of the SL
# flavour, 14 ps faster at SS than the R one, because the clk_sm insertion at the port stood within
# 3 ps of its limit while the shift hold at that port kept 43 ps at FF. Its five-lane netlist is small
# enough that the outline rule's nearest row step gives a die of 36,697 um2, under the
# specification's floor of 36,800 um2, so the floorplan takes the next step up there (starting
# utilization 0.615). Its scan chains run band by band (SCAN_ORDER), where the released levels keep
# their order by x, and its macro clock buffers take the feed whose driver lies nearest
# (MACRO_FEED), because the nearest leaf's feed can reach a macro from across the lane. The
# five-lane block also hangs its local gates again from extracted arrivals (LOCAL_GATE_ECO),
# because its self-test gates spread their flops so far that the placement estimates misjudge them.
ifeq ($(RELEASE),2.1)
export LOCAL_GATES := 1
export SCAN_ORDER := serpentine
export MACRO_FEED := driver
export RAIL_CLK_DELAY_CELL := BUFx2_ASAP7_75t_SL
ifeq ($(BLOCK),kettledrum)
export DIE_AREA_MIN := 36800
export LOCAL_GATE_ECO := 1
endif
endif

# SOURCES
# The five-lane flow of a 1.x level is the 1.0 flow. The derivative reads its own copy.
ifeq ($(BLOCK),kettledrum4)
FLOW_DESIGN := $(DERIVATIVE_DESIGN)
export RTL_FILES := $(DERIVATIVE_RTL_FILES)
else ifneq ($(FROZEN_RELEASE),)
FLOW_DESIGN := $(FROZEN_DESIGN)
export RTL_FILES := $(addprefix $(FROZEN_DIR)/,$(call design_files,$(FROZEN_DIR)/design.json))
else
FLOW_DESIGN :=
export RTL_FILES := $(call design_files,design.json)
endif
export SYNTH_DIR := $(BUILD_DIR)/synth
export NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export SDC_DIR := /opt/signoff

# The functional constraints are used once they exist; until then a scratch file holds the clocks and derates.
SCRATCH_SDC := build/flow/scratch.sdc
export SDC_FILE := $(if $(wildcard constraints/func.sdc),constraints/func.sdc,$(SCRATCH_SDC))
export SHIFT_SDC_FILE := constraints/shift.sdc

STAGES := floorplan pdn scan_swap global_place scan_stitch place cts route $(if $(TRUNK_ECO),trunk_eco) \
    $(if $(LOCAL_GATE_ECO),local_gate_eco) final
# The final stage starts from the last ECO stage there is.
export FINAL_START := $(if $(LOCAL_GATE_ECO),local_gate_eco,$(if $(TRUNK_ECO),trunk_eco,route))
LAYOUT_DB = $(BUILD_DIR)/$(1)/$(DESIGN).odb

# RELEASE LAYOUT
# The checks, views and sign-off follow the layout of the level that RELEASE names. Release 1.1 is
# the ECO of the 1.0 layout and 1.2 the metal-only change of the 1.1 layout, both built on the 1.0
# flow in the same folder.
ifeq ($(BLOCK),kettledrum4)
RELEASE_STAGE := final
RELEASE_SYNTH := synth
RELEASE_SOURCES := $(DERIVATIVE_SRC)
RELEASE_DESIGN := $(DERIVATIVE_DESIGN)
RELEASE_CONFIG := signoff/$(DESIGN)$(if $(FROZEN_RELEASE),_$(subst .,_,$(RELEASE))).toml
RELEASE_CHAINS := $(BUILD_DIR)/scan_stitch/chains.rpt
RELEASE_SPARES := --spares '$(SPARE_PATTERN)'
RELEASE_FIRST_READ := 1
RELEASE_SCAN_HOLD := $(if $(FROZEN_LINE),,--hold)
else ifneq ($(filter 2.0 2.1,$(RELEASE)),)
RELEASE_STAGE := final
RELEASE_SYNTH := synth
RELEASE_SOURCES := $(if $(FROZEN_RELEASE),$(FROZEN_DIR),.)
RELEASE_DESIGN := $(if $(FROZEN_RELEASE),$(FROZEN_DESIGN),design.json)
RELEASE_CONFIG := signoff/$(DESIGN)$(if $(FROZEN_RELEASE),_2_0).toml
RELEASE_CHAINS := $(BUILD_DIR)/scan_stitch/chains.rpt
RELEASE_SPARES := --spares '$(SPARE_PATTERN)'
RELEASE_FIRST_READ := 1
RELEASE_SCAN_HOLD := --hold
else ifeq ($(RELEASE),1.2)
RELEASE_STAGE := eco/metal
RELEASE_SYNTH := eco/synth
RELEASE_SOURCES := $(BUILD_DIR)/eco/src
RELEASE_DESIGN := $(RELEASE_SOURCES)/design.json
RELEASE_CONFIG := signoff/$(DESIGN)_1_2.toml
RELEASE_CHAINS := $(BUILD_DIR)/eco/metal/chains.rpt
RELEASE_SPARE_LIST := $(BUILD_DIR)/eco/metal/spare_cells.rpt
RELEASE_SPARES := --spare-list $(RELEASE_SPARE_LIST)
RELEASE_FIRST_READ := 1
else ifeq ($(RELEASE),1.1)
RELEASE_STAGE := eco/layout
RELEASE_SYNTH := eco/synth
RELEASE_SOURCES := $(BUILD_DIR)/eco/src
RELEASE_DESIGN := $(RELEASE_SOURCES)/design.json
RELEASE_CONFIG := signoff/$(DESIGN)_eco.toml
RELEASE_CHAINS := $(BUILD_DIR)/scan_stitch/chains.rpt
RELEASE_SPARES := --spares '$(SPARE_PATTERN)'
RELEASE_FIRST_READ := 1
else
RELEASE_STAGE := final
RELEASE_SYNTH := synth
RELEASE_SOURCES := $(FROZEN_DIR)
RELEASE_DESIGN := $(FROZEN_DESIGN)
RELEASE_CONFIG := signoff/$(DESIGN)_1_0.toml
RELEASE_CHAINS := $(BUILD_DIR)/scan_stitch/chains.rpt
RELEASE_SPARES :=
endif
RELEASE_DIR := $(BUILD_DIR)/$(RELEASE_STAGE)
RELEASE_DB := $(RELEASE_DIR)/$(DESIGN).odb
RELEASE_DEF := $(RELEASE_DIR)/$(DESIGN).def
RELEASE_GDS := $(RELEASE_DIR)/$(DESIGN).gds
RELEASE_NETLIST := $(BUILD_DIR)/$(RELEASE_SYNTH)/$(DESIGN).v
RELEASE_RTL_FILES = $(call design_files,$(RELEASE_DESIGN))
RELEASE_PREFIX := $(filter-out ./,$(RELEASE_SOURCES)/)
# The hand-off views, among them the scan description that the scan shift check also reads
VIEWS_DIR := $(BUILD_DIR)/views
SCAN_DESCRIPTION := $(VIEWS_DIR)/$(DESIGN).scan

# STAGE INPUTS
# Each stage hashes its scripts, its settings and the key of the stage before it. The key file is
# rewritten only when that hash changes, so a stage reruns on a change of content, never of date.
COMMON_VARS := DESIGN LANES PLATFORM_DIR THREADS LIB_FILES TECH_LEF SC_LEFS MACRO_LEFS
synth_INPUTS := $(RTL_FILES) tools/synth.tcl $(SDC_FILE)
synth_VARS := DONT_USE_CELLS
floorplan_INPUTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(SDC_FILE)
floorplan_VARS := CORE_UTILIZATION CORE_ASPECT DIE_MARGIN PLACE_SITE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL MACRO_HALO LANE_NAME_PATTERN CAL_MACRO LOOKAHEAD_MACRO \
    CAL_CHANNEL CAL_EAST_SHARE LOOKAHEAD_X_SHARE SPINE_WIDTH SCAN_FLOP_PATTERN PIN_CLEARANCE DIE_AREA_MIN
pdn_INPUTS := flow/setup.tcl flow/pdn.tcl $(SDC_FILE)
pdn_VARS := TAPCELL TAP_DISTANCE STRAP_PITCH RAIL_STRAP_PITCH TOP_STRAP_WIDTH TOP_STRAP_PITCH LOOKAHEAD_M6_PITCH MACRO_HALO CAL_MACRO LOOKAHEAD_MACRO
scan_swap_INPUTS := flow/setup.tcl flow/scan_swap.tcl $(SDC_FILE)
scan_swap_VARS := SCAN_FLOP_PATTERN SCAN_EXCLUDE
global_place_INPUTS := flow/setup.tcl flow/global_place.tcl flow/report.tcl $(SDC_FILE)
global_place_VARS := LAYOUT_DONT_USE PLACE_DENSITY PLACE_SEED SPINE_UNITS SPINE_WIDTH
scan_stitch_INPUTS := flow/setup.tcl flow/scan_stitch.tcl $(SDC_FILE)
scan_stitch_VARS := LANE_NAME_PATTERN BUS_REGION_PATTERN SCAN_CHAINS_PER_LANE SCAN_BAND SCAN_ORDER
place_INPUTS := flow/setup.tcl flow/place.tcl flow/report.tcl flow/spares.tcl $(SDC_FILE)
place_VARS := LAYOUT_DONT_USE CASE_PORT_TREES SCAN_ENABLE_MAX_FANOUT SETUP_MARGIN SPARES_AT_PLACE SPARE_SHARE SPARE_TIE_CELL \
    SPARE_CLUSTER_SIZE SPINE_WIDTH
cts_INPUTS := flow/setup.tcl flow/scenes.tcl flow/cts.tcl flow/clock_trunk.tcl flow/local_gates.tcl flow/clock_report.tcl \
    $(SDC_FILE) $(SHIFT_SDC_FILE)
cts_VARS := LAYOUT_DONT_USE CASE_PORT_TREES ROOT_SELECT_BESIDE SCAN_ENABLE_MAX_FANOUT SETUP_MARGIN HOLD_MARGIN CTS_ROOT_BUFFER CTS_BUFFERS \
    CTS_MAX_SKEW CLOCK_WIRE_LAYER RAIL_CLK_DELAY_CELL CLOCK_TRUNK TRUNK_BUFFER TRUNK_STEP TRUNK_PAD_BUFFER TRUNK_PAD_DELAY LANE_NAME_PATTERN \
    LOCAL_GATES LOCAL_GATE_CELLS LOCAL_GATE_REACH LOCAL_GATE_LEVELS LOCAL_GATE_FEED_CELLS MACRO_FEED
route_INPUTS := flow/setup.tcl flow/scenes.tcl flow/route.tcl flow/clock_report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
route_VARS := LAYOUT_DONT_USE CASE_PORT_TREES SETUP_MARGIN HOLD_MARGIN CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    CLOCK_MIN_ROUTING_LAYER ROUTING_ADJUSTMENT ROUTE_TIME_LIMIT FILL_CELLS
trunk_eco_INPUTS := flow/setup.tcl flow/scenes.tcl flow/trunk_eco.tcl flow/clock_report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
trunk_eco_VARS := LAYOUT_DONT_USE HOLD_MARGIN CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_TIME_LIMIT FILL_CELLS \
    LANE_NAME_PATTERN TRUNK_PAD_BUFFER TRUNK_PAD_DELAY TRUNK_ECO_SKEW TRUNK_ECO_PORT_SPREAD TRUNK_ECO_ROUNDS
local_gate_eco_INPUTS := flow/setup.tcl flow/scenes.tcl flow/local_gate_eco.tcl flow/local_gates.tcl flow/clock_report.tcl \
    flow/clock_slew.tcl flow/clock_slew.py $(SDC_FILE) $(SHIFT_SDC_FILE)
local_gate_eco_VARS := LAYOUT_DONT_USE HOLD_MARGIN CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_ROUTING_LAYER \
    ROUTE_TIME_LIMIT FILL_CELLS LANE_NAME_PATTERN LOCAL_GATE_CELLS LOCAL_GATE_REACH LOCAL_GATE_LEVELS LOCAL_GATE_FEED_CELLS \
    LOCAL_GATE_ECO_BOUND LOCAL_GATE_ECO_ROUNDS LOCAL_GATE_ECO_ATTEMPTS CLOCK_SLEW_LIMIT
final_INPUTS := flow/setup.tcl flow/scenes.tcl flow/final.tcl flow/clock_report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE)
final_VARS := FINAL_START

$(BUILD_DIR)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ $(foreach v,$(COMMON_VARS) $($*_VARS),printf '%s=%s\n' '$(v)' '$(strip $($(v)))';) \
	   cat $(filter-out FORCE,$^); sha256sum $($*_INPUTS) $(LAYOUT_TOOL_TCL); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(BUILD_DIR)/synth/inputs.sha: $(if $(filter $(SCRATCH_SDC),$(SDC_FILE)),$(SCRATCH_SDC)) $(FLOW_DESIGN)
$(BUILD_DIR)/floorplan/inputs.sha: $(BUILD_DIR)/synth/inputs.sha
$(BUILD_DIR)/pdn/inputs.sha: $(BUILD_DIR)/floorplan/inputs.sha
$(BUILD_DIR)/scan_swap/inputs.sha: $(BUILD_DIR)/pdn/inputs.sha
$(BUILD_DIR)/global_place/inputs.sha: $(BUILD_DIR)/scan_swap/inputs.sha
$(BUILD_DIR)/scan_stitch/inputs.sha: $(BUILD_DIR)/global_place/inputs.sha
$(BUILD_DIR)/place/inputs.sha: $(BUILD_DIR)/scan_stitch/inputs.sha
$(BUILD_DIR)/cts/inputs.sha: $(BUILD_DIR)/place/inputs.sha
$(BUILD_DIR)/route/inputs.sha: $(BUILD_DIR)/cts/inputs.sha
$(BUILD_DIR)/trunk_eco/inputs.sha: $(BUILD_DIR)/route/inputs.sha
$(BUILD_DIR)/local_gate_eco/inputs.sha: $(BUILD_DIR)/trunk_eco/inputs.sha
$(BUILD_DIR)/final/inputs.sha: $(BUILD_DIR)/$(FINAL_START)/inputs.sha

$(call LAYOUT_DB,floorplan): | $(NETLIST)
$(call LAYOUT_DB,pdn): | $(call LAYOUT_DB,floorplan)
$(call LAYOUT_DB,scan_swap): | $(call LAYOUT_DB,pdn)
$(call LAYOUT_DB,global_place): | $(call LAYOUT_DB,scan_swap)
$(call LAYOUT_DB,scan_stitch): | $(call LAYOUT_DB,global_place)
$(call LAYOUT_DB,place): | $(call LAYOUT_DB,scan_stitch)
$(call LAYOUT_DB,cts): | $(call LAYOUT_DB,place)
$(call LAYOUT_DB,route): | $(call LAYOUT_DB,cts)
$(call LAYOUT_DB,trunk_eco): | $(call LAYOUT_DB,route)
$(call LAYOUT_DB,local_gate_eco): | $(call LAYOUT_DB,trunk_eco)
$(call LAYOUT_DB,final): | $(call LAYOUT_DB,$(FINAL_START))

$(SCRATCH_SDC):
	@mkdir -p $(@D)
	printf '%s\n' \
	    'create_clock -name clk_core -period 714 [get_ports clk_core]' \
	    'create_clock -name hclk -period 2500 [get_ports hclk]' \
	    'set_clock_groups -asynchronous -group clk_core -group hclk' \
	    'set_timing_derate -early 0.95' \
	    'set_timing_derate -late 1.05' > $@

# GDS
# The kit's technology file and cell layouts are copied in at run time. The macros have no layout,
# so their cells stay empty and are passed by name.
FINAL_DIR := $(BUILD_DIR)/final
KIT_DIR := $(FINAL_DIR)/kit
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds

$(FINAL_GDS): $(call LAYOUT_DB,final) flow/stream_gds.py
	rm -rf $(KIT_DIR)
	mkdir -p $(KIT_DIR)
	cp $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_FILES) $(KIT_DIR)/
	$(PYTHON_EXE) flow/stream_gds.py --tech $(KIT_DIR)/asap7.lyt --def $(FINAL_DIR)/$(DESIGN).def \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(addprefix $(KIT_DIR)/,$(notdir $(GDS_FILES))) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ | tee $(FINAL_DIR)/gds.log

include eco/eco.mk
include kettledrum4/derivative.mk
include tools/tools.mk
ifeq ($(BLOCK),kettledrum4)
include kettledrum4/bench.mk
else
-include tb/bench.mk
endif
-include tests/mbist/mbist.mk
-include tests/gates/gates.mk
-include tests/table/table.mk
-include tests/gate_enables/gate_enables.mk
-include scripts/checks.mk
-include scripts/clock.mk
-include scripts/power.mk
-include scripts/views.mk
-include scripts/drc.mk
-include tests/proof/proof.mk

# TARGETS
.PHONY: equiv synth floorplan pdn scan_swap global_place scan_stitch place cts route trunk_eco local_gate_eco final check check-bad scan-order-bad frozen-bad \
    image image-routed clean FORCE
synth: $(NETLIST)
$(STAGES): %: $(BUILD_DIR)/%/$(DESIGN).odb
final: $(FINAL_GDS)

CHECK_DIR := $(BUILD_DIR)/check
PLACED_DEF := $(BUILD_DIR)/place/$(DESIGN).def
# The derivative's placed design holds its spares already.
PLACED_SPARES := $(if $(SPARES_AT_PLACE),--spares '$(SPARE_PATTERN)')

# The floorplan and scan targets are held on the placed design and on the release's layout.
check: place $(RELEASE_DB)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/utilization.py --lanes $(LANES) --config flow/config.mk --def $(BUILD_DIR)/scan_swap/$(DESIGN).def \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) | tee $(CHECK_DIR)/utilization.txt
	python3 scripts/slvt_share.py --config flow/config.mk --netlist $(RELEASE_NETLIST) | tee $(CHECK_DIR)/slvt_share_synth.txt
	python3 scripts/slvt_share.py --config flow/config.mk --def $(RELEASE_DEF) | tee $(CHECK_DIR)/slvt_share.txt
	python3 scripts/check_floorplan.py --lanes $(LANES) --config flow/config.mk --def $(PLACED_DEF) \
	    --start-def $(BUILD_DIR)/scan_swap/$(DESIGN).def --chains $(BUILD_DIR)/scan_stitch/chains.rpt $(PLACED_SPARES) \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) | tee $(CHECK_DIR)/floorplan.txt
	python3 scripts/check_floorplan.py --lanes $(LANES) --config flow/config.mk --def $(RELEASE_DEF) \
	    --start-def $(BUILD_DIR)/scan_swap/$(DESIGN).def --chains $(RELEASE_CHAINS) $(RELEASE_SPARES) \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) | tee $(CHECK_DIR)/floorplan_release.txt
	python3 scripts/scan_order.py --def $(BUILD_DIR)/scan_stitch/$(DESIGN).def --band $(SCAN_BAND) \
	    --order $(if $(filter serpentine,$(SCAN_ORDER)),serpentine,none) > $(CHECK_DIR)/scan_order.txt \
	    || { cat $(CHECK_DIR)/scan_order.txt; exit 1; }
	tail -5 $(CHECK_DIR)/scan_order.txt

# The chain order check must refuse ten flops in the order that signed x alone gives, and pass them
# in serpentine order.
scan-order-bad: scripts/scan_order.py tests/cases/scan_order_x.tsv tests/cases/scan_order_serpentine.tsv
	@mkdir -p $(CHECK_DIR)
	status=0; python3 scripts/scan_order.py --points tests/cases/scan_order_x.tsv --band 2 \
	    > $(CHECK_DIR)/scan_order_x.txt || status=$$?; cat $(CHECK_DIR)/scan_order_x.txt; \
	    test $$status -eq 1 && grep -q '^scan_order: FAIL 1 of 1' $(CHECK_DIR)/scan_order_x.txt
	python3 scripts/scan_order.py --points tests/cases/scan_order_serpentine.tsv --band 2 | tail -1
	@echo "the chain order check refused the order by x"

# Each check must refuse a bad input: these runs pass only if every check fails on its case. The
# short core comes from a utilization at which the core is lower than a column of LANES macros.
SHORT_CORE_UTILIZATION ?= 0.75
check-bad: place
	@test -n "$(CHECKS_DIR)" && mkdir -p $(CHECKS_DIR)/floorplan
	status=0; python3 scripts/utilization.py --lanes $(LANES) --config tests/cases/flow_bad_config.mk \
	    --def $(BUILD_DIR)/scan_swap/$(DESIGN).def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	    > $(CHECKS_DIR)/floorplan/utilization_bad_config.txt || status=$$?; \
	    test $$status -eq 1 && grep '^FAIL CORE_UTILIZATION' $(CHECKS_DIR)/floorplan/utilization_bad_config.txt
	status=0; python3 scripts/utilization.py --lanes $$(($(LANES) + 1)) --config flow/config.mk \
	    --def $(BUILD_DIR)/scan_swap/$(DESIGN).def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	    > $(CHECKS_DIR)/floorplan/utilization_extra_lane.txt || status=$$?; \
	    test $$status -eq 1 && grep '^FAIL core height .* cannot hold a column' $(CHECKS_DIR)/floorplan/utilization_extra_lane.txt
	status=0; python3 scripts/slvt_share.py --config flow/config.mk --netlist tests/cases/slvt_heavy.v \
	    > $(CHECKS_DIR)/floorplan/slvt_heavy.txt || status=$$?; \
	    test $$status -eq 1 && grep '^slvt_share: FAIL' $(CHECKS_DIR)/floorplan/slvt_heavy.txt
	status=0; python3 scripts/check_floorplan.py --lanes $(LANES) --config tests/cases/flow_bad_config.mk --def $(PLACED_DEF) \
	    --start-def $(BUILD_DIR)/scan_swap/$(DESIGN).def --chains $(BUILD_DIR)/scan_stitch/chains.rpt $(PLACED_SPARES) \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) > $(CHECKS_DIR)/floorplan/bad_config.txt || status=$$?; \
	    test $$status -eq 1 && grep '^FAIL setting CORE_UTILIZATION' $(CHECKS_DIR)/floorplan/bad_config.txt
	status=0; python3 scripts/check_floorplan.py --lanes $$(($(LANES) + 1)) --config flow/config.mk --def $(PLACED_DEF) \
	    --start-def $(BUILD_DIR)/scan_swap/$(DESIGN).def --chains $(BUILD_DIR)/scan_stitch/chains.rpt $(PLACED_SPARES) \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) > $(CHECKS_DIR)/floorplan/extra_lane.txt || status=$$?; \
	    test $$status -eq 1 && grep '^FAIL core height .* column slack -' $(CHECKS_DIR)/floorplan/extra_lane.txt
	awk -f tests/cases/floorplan_row_in_column.awk $(PLACED_DEF) > $(CHECKS_DIR)/floorplan/row_in_column.def
	! cmp -s $(PLACED_DEF) $(CHECKS_DIR)/floorplan/row_in_column.def
	status=0; python3 scripts/check_floorplan.py --lanes $(LANES) --config flow/config.mk \
	    --def $(CHECKS_DIR)/floorplan/row_in_column.def --start-def $(BUILD_DIR)/scan_swap/$(DESIGN).def \
	    --chains $(BUILD_DIR)/scan_stitch/chains.rpt $(PLACED_SPARES) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	    > $(CHECKS_DIR)/floorplan/row_in_column.txt || status=$$?; \
	    test $$status -eq 1 && grep '^FAIL no placement row inside a column (1 of' $(CHECKS_DIR)/floorplan/row_in_column.txt
	awk -v last_lane=$$(($(LANES) - 1)) -f tests/cases/floorplan_bad_band.awk $(PLACED_DEF) > $(CHECKS_DIR)/floorplan/bad_band.def
	status=0; python3 scripts/check_floorplan.py --lanes $(LANES) --config flow/config.mk \
	    --def $(CHECKS_DIR)/floorplan/bad_band.def --start-def $(BUILD_DIR)/scan_swap/$(DESIGN).def \
	    --chains $(BUILD_DIR)/scan_stitch/chains.rpt $(PLACED_SPARES) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	    > $(CHECKS_DIR)/floorplan/bad_band.txt || status=$$?; \
	    test $$status -eq 1; \
	    for miss in 'calibration macros have a hard halo' 'look-ahead macros have a hard halo' \
	        'column 0 holds one macro of every lane' 'column 1 holds one macro of every lane' \
	        'column 1 macros lie inside' 'column 2 macros share one orientation' 'column 3 macros share one x' \
	        '4 band columns west to east' 'lane $(shell echo $$(($(LANES) - 1))) has one look-ahead macro' \
	        'no macro overlaps' '1 standard cells inside a macro keep-out' '1 standard cells inside a column' \
	        'a hard placement blockage over each' '[0-9]* signal pins'; do \
	        grep "^FAIL $$miss" $(CHECKS_DIR)/floorplan/bad_band.txt || { echo "not refused: $$miss"; exit 1; }; \
	    done; \
	    grep 'hclk on top .* not north and west of the band' $(CHECKS_DIR)/floorplan/bad_band.txt; \
	    grep 'rail_clk on bottom .* not south under the control spine' $(CHECKS_DIR)/floorplan/bad_band.txt
	rm -rf $(CHECKS_DIR)/floorplan/short_core
	status=0; BUILD_DIR=$(CHECKS_DIR)/floorplan/short_core CORE_UTILIZATION=$(SHORT_CORE_UTILIZATION) \
	    $(PNR) -log $(CHECKS_DIR)/floorplan/short_core.log flow/floorplan.tcl > /dev/null || status=$$?; \
	    test $$status -ne 0 && test ! -e $(CHECKS_DIR)/floorplan/short_core/floorplan/$(DESIGN).odb && \
	    grep 'cannot hold a column of $(LANES) macros' $(CHECKS_DIR)/floorplan/short_core.log
	@echo "every check refused its bad input"

# FROZEN SOURCES, BAD COPIES
# Three copies of each frozen folder stand in for it, one with a line of the top changed, one with the
# scan testbench missing and one with a testbench added. On each copy of releases/1.0, the 1.1 source
# copy, the 1.0 synthesis and the 1.3 source copy, and on each copy of releases/2.0, the 2.0 synthesis
# and the derivative's 2.0 source copy, must stop with the refusal and leave nothing in their build
# folder but the check's report. The sub-make goes through a variable, so that make -n only lists
# these runs.
FROZEN_BAD_DIR := $(BUILD_DIR)/frozen_bad
FROZEN_BAD_RUNS_1.0 := eco-src:kettledrum:1.1 synth:kettledrum:1.0 derivative-src:kettledrum4:1.3
FROZEN_BAD_RUNS_2.0 := synth:kettledrum:2.0 derivative-src:kettledrum4:2.0
FROZEN_BAD_MAKE = $(MAKE) --no-print-directory
frozen_refused = for run in $(FROZEN_BAD_RUNS_$(1)); do \
    set -- $$(echo $$run | tr : ' '); copy=$(FROZEN_BAD_DIR)/$(1)/$(2); build=$${copy}_$$1; log=$$build.log; \
    status=0; $(FROZEN_BAD_MAKE) $$1 BLOCK=$$2 RELEASE=$$3 FROZEN_DIR=$$copy BUILD_DIR=$$build \
        > $$log 2>&1 || status=$$?; \
    if test $$status -ne 0 && grep -qx 'FAIL $(3)' $$log && grep -q "^refused: $$copy differs" $$log \
        && test "$$(ls $$build)" = frozen; then echo "$(1) $(2): $$1 at $$3 refused"; \
    else echo "not refused: $(1) $(2) at $$1 $$3 (exit $$status, log $$log)"; exit 1; fi; \
    done

frozen-bad: scripts/check_frozen.py
	rm -rf $(FROZEN_BAD_DIR)
	for release in 1.0 2.0; do \
	    mkdir -p $(FROZEN_BAD_DIR)/$$release; \
	    for fault in changed missing extra; do cp -r releases/$$release $(FROZEN_BAD_DIR)/$$release/$$fault; done; \
	    sed -i 's/^\(\s*parameter int LANES = \)5,/\16,/' $(FROZEN_BAD_DIR)/$$release/changed/rtl/kettledrum.sv; \
	    ! cmp -s releases/$$release/rtl/kettledrum.sv $(FROZEN_BAD_DIR)/$$release/changed/rtl/kettledrum.sv; \
	    rm $(FROZEN_BAD_DIR)/$$release/missing/tests/scan/scan_shift_tb.sv; \
	    cp releases/$$release/tests/reset/reset_x_tb.sv $(FROZEN_BAD_DIR)/$$release/extra/tests/reset/reset_x_old_tb.sv; \
	done
	$(call frozen_refused,1.0,changed,changed rtl/kettledrum.sv)
	$(call frozen_refused,1.0,missing,missing tests/scan/scan_shift_tb.sv)
	$(call frozen_refused,1.0,extra,extra tests/reset/reset_x_old_tb.sv)
	$(call frozen_refused,2.0,changed,changed rtl/kettledrum.sv)
	$(call frozen_refused,2.0,missing,missing tests/scan/scan_shift_tb.sv)
	$(call frozen_refused,2.0,extra,extra tests/reset/reset_x_old_tb.sv)
	grep -h '^FAIL\|^refused' $(FROZEN_BAD_DIR)/1.0/changed_synth.log $(FROZEN_BAD_DIR)/2.0/changed_synth.log
	@echo "make refused every bad copy of the frozen sources"

# The placed picture carries the five worst setup paths at SS; the routed one is kept small for the README.
IMAGE_PATHS := $(BUILD_DIR)/image/placed_paths.txt

image: place
	mkdir -p doc/images $(BUILD_DIR)/image
	IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$(BUILD_DIR)/image/placed.ppm IMAGE_RESOLUTION=0.125 \
	    IMAGE_PATHS_FILE=$(IMAGE_PATHS) IMAGE_PATH_COUNT=5 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(BUILD_DIR)/image/image.log
	python3 flow/shrink_image.py --factor 2 --paths $(IMAGE_PATHS) --count 5 $(BUILD_DIR)/image/placed.ppm \
	    doc/images/placed.png
	cut -c1-120 $(IMAGE_PATHS)

ROUTED_DEF := $(BUILD_DIR)/final/$(DESIGN).def
# Release 2.x pictures carry the release in their names, beside the 1.x ones.
ROUTED_IMAGE := doc/images/$(if $(FROZEN_LINE),$(if $(DERIVATIVE_SRC),routed_$(DESIGN),routed),routed_$(DESIGN)_$(subst .,_,$(RELEASE))).png

image-routed: $(RELEASE_GDS)
	mkdir -p doc/images $(BUILD_DIR)/image
	IMAGE_DEF=$(RELEASE_DEF) IMAGE_FILE=$(BUILD_DIR)/image/routed.ppm IMAGE_RESOLUTION=0.125 \
	    IMAGE_TRUNK_FILE=$(BUILD_DIR)/image/trunk.txt \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(BUILD_DIR)/image/image_routed.log
	python3 flow/shrink_image.py --factor 3 --paths $(BUILD_DIR)/image/trunk.txt --count 1000 --colour 40,220,255 \
	    $(BUILD_DIR)/image/routed.ppm $(ROUTED_IMAGE)

# FLOW GATE
# Every class of fault that the gate counts must fail it on a bad input. A bad case passes when the
# gate exits 1 and counts its classes; exit 2 means the gate could not run.
GATE_DIR := $(BUILD_DIR)/flow_gate
GATE_BAD_DIR := $(GATE_DIR)/bad
FLOW_GATE = python3 scripts/flow_gate.py --design $(DESIGN) --router "$(PNR)" --pending signoff/pending \
    --shift-sdc $(SHIFT_SDC_FILE)
gate_bad = status=0; $(FLOW_GATE) --def $(2) --func-sdc $(3) --work $(GATE_BAD_DIR)/$(1) \
    > $(GATE_BAD_DIR)/$(1).txt || status=$$?; \
    test $$status -eq 1; for class in $(4); do grep "^FIGURE gate_$$class [1-9]" $(GATE_BAD_DIR)/$(1).txt; done

flow-gate: $(RELEASE_DB) scripts/flow_gate.py scripts/flow_gate.tcl
	mkdir -p $(GATE_DIR)
	$(FLOW_GATE) --def $(RELEASE_DEF) --func-sdc $(SDC_FILE) --work $(GATE_DIR)/final | tee $(GATE_DIR)/flow_gate.txt

flow-gate-bad: $(call LAYOUT_DB,final) scripts/flow_gate.py scripts/flow_gate.tcl
	mkdir -p $(GATE_BAD_DIR)
	awk -f tests/cases/gate_unrouted_net.awk $(ROUTED_DEF) > $(GATE_BAD_DIR)/unrouted_net.def
	awk -f tests/cases/gate_macro_off_grid.awk $(ROUTED_DEF) > $(GATE_BAD_DIR)/macro_off_grid.def
	awk -f tests/cases/gate_floating_strap.awk $(ROUTED_DEF) > $(GATE_BAD_DIR)/floating_strap.def
	cat $(SDC_FILE) tests/cases/gate_bad_constraints.sdc > $(GATE_BAD_DIR)/bad_constraints.sdc
	! cmp -s $(ROUTED_DEF) $(GATE_BAD_DIR)/unrouted_net.def
	! cmp -s $(ROUTED_DEF) $(GATE_BAD_DIR)/macro_off_grid.def
	! cmp -s $(ROUTED_DEF) $(GATE_BAD_DIR)/floating_strap.def
	$(call gate_bad,unrouted_net,$(GATE_BAD_DIR)/unrouted_net.def,$(SDC_FILE),unrouted_nets)
	$(call gate_bad,macro_off_grid,$(GATE_BAD_DIR)/macro_off_grid.def,$(SDC_FILE),illegal_macros router_drc)
	$(call gate_bad,floating_strap,$(GATE_BAD_DIR)/floating_strap.def,$(SDC_FILE),unconnected_supply)
	$(call gate_bad,bad_constraints,$(ROUTED_DEF),$(GATE_BAD_DIR)/bad_constraints.sdc,\
	    sdc_warnings unconstrained_endpoints negative_slack)
	@echo "the flow gate refused every bad input"

# SIGN-OFF
# scripts/signoff_levels.sh builds every level's layout first, levels that share a build folder one
# after the other and the folders side by side, each from nothing: for the five-lane 1.x levels the
# 1.0 layout and then the releases' ECOs on it. Each 1.x layout must hash to its released DEF. The
# levels are then signed off one at a time, since one sign-off run needs most of the memory, each
# by its own configuration, and the project checks of each 2.0 block run beside the later sign-off
# runs. Every step runs to the end whatever the others give, and the target fails if any failed.
# Only SIGNOFF PASS counts, because OPEN exits 0 with items still pending. Release 2.1 signs off both
# 2.1 blocks and the six released levels; an older RELEASE signs off the last released pair of its line.
SIGNOFF_LEVELS ?= $(if $(FROZEN_LINE),kettledrum/1.2 kettledrum4/1.3,$(if $(FROZEN_RELEASE),kettledrum/2.0 kettledrum4/2.0,\
    kettledrum/2.1 kettledrum4/2.1 kettledrum/2.0 kettledrum4/2.0 kettledrum/1.0 kettledrum/1.1 kettledrum/1.2 \
    kettledrum4/1.3))
SIGNOFF_LOG_DIR := $(BUILD_DIR)/signoff/$(RELEASE)
SIGNOFF_STATUS := $(SIGNOFF_LOG_DIR)/status.txt
PROJECT_CHECKS := check scan-shift reset-x reset-x-synth flow-gate clock-report idle-power equiv equiv-final \
    views-readback mbist-routed $(if $(LOCAL_GATES),local-gates gates cordic-proof wait-word-routed table-resets \
    gate-enables gate-enable-sources) $(if $(LOCAL_GATE_ECO),local-gate-slew local-gate-slew-bad)
# A released level's project checks ran at its release; here its layout is held to its released DEF.
LEVEL_CHECKS := $(if $(FROZEN_RELEASE),layout-hash,$(PROJECT_CHECKS))
# A release passes SIGNOFF_FLAGS=--release, which also holds the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff/$(BLOCK)-$(RELEASE)
RELEASED_LAYOUTS := releases/layouts.sha256

# Settings that a block or release makes for itself are kept from the other levels' runs, which
# would otherwise take them from the environment (the 1.0 flow then ran the 2.0 trunk ECO).
LEVEL_SETTINGS := DESIGN LANES SPARES_AT_PLACE PIN_CLEARANCE CASE_PORT_TREES ROOT_SELECT_BESIDE TRUNK_ECO LOCAL_GATES \
    DIE_AREA_MIN RAIL_CLK_DELAY_CELL SCAN_ORDER MACRO_FEED LOCAL_GATE_ECO

signoff:
	env $(addprefix -u ,$(LEVEL_SETTINGS)) bash scripts/signoff_levels.sh '$(SIGNOFF_FLAGS)' $(SIGNOFF_LEVELS)

# One level from nothing: its layout, its sign-off run and its checks.
signoff-block:
	$(MAKE) clean
	$(MAKE) signoff-build
	$(MAKE) signoff-run
	$(MAKE) signoff-checks
	$(MAKE) signoff-status

signoff-build:
	$(MAKE) final $(RELEASE_GDS) $(if $(FROZEN_RELEASE),,views)
	rm -rf $(SIGNOFF_LOG_DIR)
	mkdir -p $(SIGNOFF_LOG_DIR)

signoff-run:
	mkdir -p $(SIGNOFF_LOG_DIR)
	status=0; signoff run $(RELEASE_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_LOG_DIR)/signoff.log 2>&1 \
	    || status=$$?; grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG_DIR)/signoff.log || status=1; \
	    echo "signoff $$status" >> $(SIGNOFF_STATUS); tail -1 $(SIGNOFF_LOG_DIR)/signoff.log

signoff-checks:
	mkdir -p $(SIGNOFF_LOG_DIR); for target in $(LEVEL_CHECKS); do \
	    status=0; $(MAKE) $$target > $(SIGNOFF_LOG_DIR)/$$target.log 2>&1 || status=$$?; \
	    echo "$$target $$status" >> $(SIGNOFF_STATUS); echo "$(BLOCK) $(RELEASE) $$target exit $$status"; \
	done

# Each step of the level, its exit status, and a fail unless all passed.
signoff-status:
	@grep -h '^SIGNOFF ' $(SIGNOFF_LOG_DIR)/signoff.log 2>/dev/null | cut -c1-60 || echo "the sign-off command gave no verdict"
	@printf '%-16s %s\n' step exit; printf '%-16s %s\n' $$(cat $(SIGNOFF_STATUS) 2>/dev/null)
	@failed=$$(awk '$$2 != 0' $(SIGNOFF_STATUS) 2>/dev/null | wc -l); echo "$(BLOCK) $(RELEASE): $$failed steps failed"; \
	    test $$failed -eq 0 && test "$$(awk '{print $$1}' $(SIGNOFF_STATUS) | sort | tr '\n' ' ')" = \
	    "$$(printf '%s\n' signoff $(LEVEL_CHECKS) | sort | tr '\n' ' ')"

print-build-dir:
	@echo $(BUILD_DIR)

print-release-def:
	@echo $(RELEASE_DEF)

# RELEASED LAYOUTS
# A released layout rebuilt from the frozen sources must hash to its released DEF.
layout-hash: $(RELEASE_DB)
	test -n "$(FROZEN_RELEASE)"
	grep -F '  $(RELEASE_DEF)' $(RELEASED_LAYOUTS) | sha256sum --check --strict

# A copy of the layout with one space added must fail the hash.
layout-hash-bad: $(RELEASE_DB)
	test -n "$(FROZEN_RELEASE)"
	mkdir -p $(CHECKS_DIR)
	sed '1s/$$/ /' $(RELEASE_DEF) > $(CHECKS_DIR)/changed_layout.def
	! cmp -s $(RELEASE_DEF) $(CHECKS_DIR)/changed_layout.def
	grep -F '  $(RELEASE_DEF)' $(RELEASED_LAYOUTS) | sed 's|  .*|  $(CHECKS_DIR)/changed_layout.def|' \
	    | { ! sha256sum --check --strict; }
	@echo "the changed layout failed its released hash"

.PHONY: views flow-gate flow-gate-bad signoff signoff-block signoff-build signoff-run signoff-checks signoff-status \
    layout-hash layout-hash-bad print-build-dir print-release-def

clean:
	rm -rf $(BUILD_DIR) build/flow
