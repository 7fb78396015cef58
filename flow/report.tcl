# Clocks stay ideal until the tree is built, so these are placement slacks at the SS corner.
proc report_stage {stage} {
    set dir $::build_dir/$stage
    file mkdir $dir
    estimate_parasitics -placement

    set summary [open $dir/timing.rpt w]
    puts $summary [format "%-12s %6s %10s %12s %8s" group check worst_ps tns_ps failing]
    set groups [concat [lsort [lmap object [all_clocks] {get_name $object}]] {{path delay} asynchronous}]
    foreach group $groups {
        foreach check {max min} {
            set worst [find_timing_paths -path_group [list $group] -path_delay $check -group_path_count 1]
            if {[llength $worst] == 0} {
                continue
            }
            set tns 0.0
            set failing [find_timing_paths -path_group [list $group] -path_delay $check \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
            foreach path $failing {
                set tns [expr {$tns + [get_property $path slack]}]
            }
            puts $summary [format "%-12s %6s %10.1f %12.1f %8d" [string map {{ } _} $group] \
                [expr {$check eq "max" ? "setup" : "hold"}] [get_property [lindex $worst 0] slack] $tns [llength $failing]]
        }
    }
    puts $summary [format "%-12s %6s %10.1f %12.1f" all setup [worst_slack -max] [total_negative_slack -max]]
    puts $summary [format "%-12s %6s %10.1f %12.1f" all hold [worst_slack -min] [total_negative_slack -min]]
    close $summary

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1 > $dir/paths_setup.rpt
    report_checks -path_delay min -group_path_count 3 -digits 1 > $dir/paths_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/design_rules.rpt
    report_design_area > $dir/area.rpt
    report_tns
    report_wns
    report_design_area
}
