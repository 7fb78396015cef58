# SCAN CLOCK
create_clock -name clk_scan -period 5000 [get_ports clk_scan]
set_clock_uncertainty -setup 150 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_mode is high in test, so both root muxes pass clk_scan and every register shifts on it.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have typical views only.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk_core hclk clk_scan}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# TESTER PORTS
# scan_en is left free so that shift and capture paths are both timed. Held at 1 it would
# also stop the clock gates from passing a rising edge in the timer.
set scan_outside [at_mean_arrival clk_scan]
set tester_inputs [get_ports {bb_* hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_en scan_in*}]
set tester_outputs [get_ports {ph_* rail_code* hrdata* hreadyout hresp scan_out*}]
set_input_delay {*}$scan_outside -max 2000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 2000 $tester_outputs
set_output_delay {*}$scan_outside -min 0 $tester_outputs

# rail_clk carries the gated scan clock while shifting. No tester samples against it, so it is timed as a plain output.
set_output_delay {*}$scan_outside -max 2000 [get_ports rail_clk]
set_output_delay {*}$scan_outside -min 0 [get_ports rail_clk]

# CORE RESET
# rst_core_n reaches only the asynchronous pins of the reset synchronizer, which stays out of the
# chains, so it is bounded as in the functional mode and has no removal check.
set_max_delay -ignore_clock_latency 714 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
