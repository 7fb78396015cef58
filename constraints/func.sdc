# CORE CLOCK
create_clock -name clk_core -period 714 [get_ports clk_core]
set_clock_uncertainty -setup 21.5 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DIVIDED CLOCK
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICGx*" u_sm_gate*]
if {[llength $divider_gate] != 1} {
    error "expected one divide clock gate, found [llength $divider_gate]"
}
set divider_clock [get_pins -of_objects $divider_gate -filter "direction == output"]

# The divide ICG behind the control gate opens for one clk_core cycle in four, so clk_sm rises
# with every fourth clk_core edge and falls half a clk_core period later (edges 1, 2 and 9).
create_generated_clock -name clk_sm -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 9} $divider_clock
set_clock_uncertainty -setup 85.7 [get_clocks clk_sm]
set_clock_uncertainty -hold 8 [get_clocks clk_sm]

# rail_clk forwards clk_sm, so the rail codes are timed against this port and not against the registers.
create_generated_clock -name rail_clk -source $divider_clock -master_clock clk_sm \
    -divide_by 1 [get_ports rail_clk]
set_clock_uncertainty -setup 85.7 [get_clocks rail_clk]
set_clock_uncertainty -hold 8 [get_clocks rail_clk]

# BUS CLOCK
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional operation keeps scan_mode low, so both root muxes pass clk_core and hclk and clk_scan reaches nothing.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low outside test, so the scan muxes and the clock gates' test enables stay out of functional timing.
set_case_analysis 0 [get_ports scan_en]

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

# BASEBAND INPUTS
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 290 [get_ports bb_*]
set_input_delay {*}$core_outside -min 0 [get_ports bb_*]

# BRANCH PHASES
set_output_delay {*}$core_outside -max 360 [get_ports ph_*]
set_output_delay {*}$core_outside -min 0 [get_ports ph_*]

# RAIL CODES
set_output_delay -clock rail_clk -max 1300 [get_ports rail_code*]
set_output_delay -clock rail_clk -min 0 [get_ports rail_code*]

# AHB-LITE
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set bus_outside [at_mean_arrival hclk]
set_input_delay {*}$bus_outside -max 1100 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 1100 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# SCAN PORTS
# The chains carry nothing while scan_en is low, and no budget is given for them here. Each port is
# timed against the clock of its own chain with 40% of the period outside, the share it has in shift.
# The bus chain is found by query, because timing its ends on clk_core would make them crossings.
set bus_registers [lmap cell [all_registers -clock hclk -cells] {get_full_name $cell}]
proc on_bus_chain {port} {
    set neighbours [concat [get_fanout -from $port -endpoints_only -only_cells] \
        [get_fanin -to $port -startpoints_only -only_cells]]
    foreach cell $neighbours {
        if {[get_full_name $cell] in $::bus_registers} { return 1 }
    }
    return 0
}

foreach port [get_ports scan_in*] {
    if {[on_bus_chain $port]} {
        set_input_delay {*}$bus_outside -max 1000 $port
        set_input_delay {*}$bus_outside -min 0 $port
    } else {
        set_input_delay {*}$core_outside -max 286 $port
        set_input_delay {*}$core_outside -min 0 $port
    }
}

foreach port [get_ports scan_out*] {
    if {[on_bus_chain $port]} {
        set_output_delay {*}$bus_outside -max 1000 $port
        set_output_delay {*}$bus_outside -min 0 $port
    } else {
        set_output_delay {*}$core_outside -max 286 $port
        set_output_delay {*}$core_outside -min 0 $port
    }
}

# BUS AND CORE CROSSINGS
# Request, acknowledge and status levels go through two-flop synchronizers, and the held table word
# and commit bits are taken two clk_core edges after the request reaches the first stage. One
# clk_core period without clock latency leaves a full period of margin.
set_max_delay -ignore_clock_latency 714 -from [get_clocks hclk] -to [get_clocks clk_core]
# The shadow set is taken into clk_sm registers only while apply_set is high, three clk_core edges
# after the request reaches the first stage, so two clk_core periods still leave one of margin.
set_max_delay -ignore_clock_latency 1428 -from [get_clocks hclk] -to [get_clocks clk_sm]
# Acknowledge, status and the fetched table word into hclk, bounded as the requests are.
set_max_delay -ignore_clock_latency 714 -from [get_clocks {clk_core clk_sm}] -to [get_clocks hclk]
# Hold between unrelated clocks has no meaning, since any phase can occur.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_core clk_sm}]
# Hold in the other direction, for the same reason.
set_false_path -hold -from [get_clocks {clk_core clk_sm}] -to [get_clocks hclk]

# CORE RESET
# rst_core_n is asserted at any time and released through the reset synchronizer on clk_core,
# so its paths are bounded by one clk_core period and have no removal check.
set_max_delay -ignore_clock_latency 714 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
