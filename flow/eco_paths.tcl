source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl

# Worst setup and hold paths through the pins that a metal-only change names, on the routed
# database with fresh parasitics.
set ::clock_tree_built 1
set dir $build_dir/$::env(ECO_STAGE)
load_scenes $::env(ECO_STAGE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_modes

set handle [open $dir/paths/pins.txt]
set pins [split [string trim [read $handle]] \n]
close $handle
set report [open $dir/paths/after.rpt w]
foreach pin $pins {
    foreach {scene check} {func_ss max func_ff min shift_ss max shift_ff min} {
        foreach path [find_timing_paths -through [get_pins $pin] -scenes $scene -path_delay $check] {
            puts $report [format "%-52s %-9s %-5s %8.1f %s -> %s" $pin $scene \
                [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    set clock_pin [get_pins -quiet [file dirname $pin]/CLK]
    if {[llength $clock_pin] > 0} {
        puts $report [format "%-52s clock arrival %.1f ps (late, SS)" [get_full_name $clock_pin] \
            [get_property $clock_pin arrival_max_rise]]
    }
}
close $report
report_checks -through [get_pins [lindex $pins 2]] -path_delay min -scenes shift_ff -format full_clock_expanded \
    -digits 1 > $dir/paths/chain_link_hold.rpt
