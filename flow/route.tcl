source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/clock_report.tcl

set ::clock_tree_built 1
load_scenes cts
set_dont_use [env_list LAYOUT_DONT_USE]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set dir $build_dir/route
file mkdir $dir
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# GLOBAL ROUTE
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $dir/congestion.rpt -verbose

estimate_parasitics -global_routing
read_modes
report_slack route/global
report_clock_tree route/global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_case_port_trees 20
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
read_modes
report_slack route/global_repaired

# DETAILED ROUTE
detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# REPAIR ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $rules
read_modes
report_slack route/extracted
repair_on_routes -setup_margin 0 -hold_margin $::env(HOLD_MARGIN) -extract_args [list -for_timing -ext_model_file $rules] \
    -route_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
read_modes
report_slack route/extracted_repaired
report_clock_tree route/extracted_repaired

# ROUTER CHECK
proc count_violations {file} {
    detailed_route -check_only -output_drc $file
    if {![file exists $file]} {
        error "the router wrote no report to $file"
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}
set violations [count_violations $dir/drc_check.rpt]
puts "router violations after routing: $violations"

# ANTENNAS
set antennas [check_antennas -report_file $dir/antenna.rpt]
puts "antenna violations: $antennas"

# FILL
filler_placement [env_list FILL_CELLS]
global_connect
check_placement -verbose
set violations_filled [count_violations $dir/drc_filled.rpt]

set wiring_faults [check_wiring]
puts "wiring faults: $wiring_faults"

set summary [open $dir/route.rpt w]
puts $summary "router_violations $violations"
puts $summary "router_violations_after_fill $violations_filled"
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $wiring_faults"
close $summary

save_stage route
