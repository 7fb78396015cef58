kind = "block"
kit = "asap7"
cells = 107000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_32x46 = 1.5

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.0215]

[[timing.clock]]
name = ["clk_sm"]
modes = ["func"]
period_ns = 2.856
uncertainty_ns = [0.008, 0.0857]

[[timing.clock]]
name = ["rail_clk"]
modes = ["func"]
period_ns = 2.856
uncertainty_ns = [0.008, 0.0857]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name = ["bb_*"]
modes = ["func"]
input_ns = [0.0, 0.29]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ph_*"]
modes = ["func"]
output_ns = [0.0, 0.36]
load_ff = 5.0

[[timing.port]]
name = ["rail_code*"]
modes = ["func"]
output_ns = [0.0, 1.3]
against = "pin"
load_ff = 5.0

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["clk_core", "hclk", "clk_scan"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 64

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_min_rail_lead_cycles"
min = 8

[[goal]]
figure = "bench_max_rail_lead_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
min = 36800
max = 39400
