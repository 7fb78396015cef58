# MODE
# Hold scan_mode high while shifting. The shift models are written with it high and have no arcs
# from it. scan_en stays free and is timed through its own arcs.
set_case_analysis 1 [get_ports scan_mode]

# CORE RESET
# Cut the chip's paths into rst_core_n, as in functional operation. The block bounds the release
# inside, and the shift models keep that bound as an ordinary setup arc against clk_scan.
set_false_path -from [get_ports rst_core_n]

# DERATES
# Leave the model cell out of the chip's derates, as in functional operation. The shift models are
# timed with the block's own derates, which a second derate would count twice.
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */kettledrum]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */kettledrum]
