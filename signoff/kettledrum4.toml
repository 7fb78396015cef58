include = "signoff/kettledrum4.limits.toml"
name = "kettledrum4"
design = "$build/src/design.json"
patience = 3

# Release 2.1 of the four-lane derivative, laid out from the 2.1 sources at LANES = 4. A layout built
# in another folder is judged with -D build=FOLDER.
[vars]
build = "build/kettledrum4"

[files]
synth = "$build/synth/kettledrum4.v"
def = "$build/final/kettledrum4.def"
gds = "$build/final/kettledrum4.gds"

# OUTLINE
# 62% starting utilization at 1.3 high by 1 wide on the 2.1 scan netlist gives a die of 29,794 um2
# (151.578 x 196.560 um), and the goal allows 3% either way.
[[goal]]
figure = "die_area_um2"
min = 28900
max = 30688

# STANDARD-CELL POWER
# Release 2.1 must draw at most 90% of the 2.0 layout's standard-cell power at full load: the sum of
# the clock, sequential and combinational groups on the workload at TT. The four-lane 2.0 layout gave
# 9.204 + 27.358 + 15.124 = 51.686 mW (run power_baseline_2_0).
[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 46.52

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# PORTS
# The scan ports carry nothing in functional operation and have no budget there. They are held to
# 40% of the period outside, the share they have in shift (286 ps on clk_core, 1000 ps on hclk).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.commit_req", "u_regfile.write_req", "u_regfile.read_req", "u_regfile.mbist_req"]
reason = "commit, table write, table read and self-test start request levels from hclk, each taken by two flops on ungated clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.commit_engaged", "u_core_ctrl.commit_done", "u_table_update.engaged", "u_table_update.done", "u_mbist_ctrl.done"]
reason = "engaged and done levels of the commit, table and self-test handshakes, each taken by two flops on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.core_reset_status", "u_core_ctrl.lane_idle", "gen_lane[*].u_lane.u_rail_scale.sat"]
reason = "core reset, lane idle and saturation status levels read in the STATUS register, each taken by two flops on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.commit_bits", "u_regfile.shadow_lane_enable", "u_regfile.shadow_hyst", "u_regfile.shadow_thresh", "u_regfile.shadow_recip"]
reason = "commit bits and shadow set, held on hclk while commit_busy is set and taken in the core only after the synchronized commit request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.table_addr", "u_regfile.table_lane", "u_regfile.wdata_lo", "u_regfile.wdata_hi"]
reason = "posted table address, lane and word, held on hclk while table_busy is set and taken in the core only after the synchronized write or read request"

[[crossing]]
scheme = "qualified"
from = ["u_table_update.read_word"]
reason = "fetched table word, held in the core while done is high and taken on hclk only after the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["gen_lane[*].u_lane.u_mbist_lane.fail"]
reason = "self-test fail bits, held in the lanes from the controller's done until the next start and loaded on hclk only at the rising edge of the synchronized done level"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the reset synchronizer on ungated clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["shift"]
reason = "the reset synchronizer is left out of the chains, so in shift it is the same two flops on clk_scan"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is taken on htrans[1] alone, so NONSEQ and SEQ are handled alike"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

# POWER
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
