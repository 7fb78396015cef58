# MODE
# Hold scan_mode and scan_en low in functional operation. The models are written with both low and
# have no arcs from either pin, so nothing else tells the chip's timer.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# RAIL CODES
# The block launches rail_code from clk_sm registers, one clk_core edge in four, but the models fold
# clk_sm into their clk_core pin and launch it on every clk_core edge. A start multicycle of 4 puts
# the setup launch back on the clk_sm edge, and 3 for hold brings the hold check back to that edge.
set_multicycle_path -setup -start 4 -from [get_clocks clk_core] -to [get_ports rail_code*]
set_multicycle_path -hold -start 3 -from [get_clocks clk_core] -to [get_ports rail_code*]

# CORE RESET
# Cut the chip's paths into rst_core_n, which may be released at any phase. The block takes the
# release through its own synchronizer and closes the bound of one clk_core period inside, while the
# models keep that bound as an ordinary setup arc against clk_core.
set_false_path -from [get_ports rst_core_n]

# DERATES
# Leave the model cell out of the chip's derates. The models are timed with the block's own derates
# (0.95 and 1.05, and 0.90 and 1.10 on the macros), which a second derate would count twice.
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */kettledrum]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */kettledrum]
