# Arrivals are late-derated rise arrivals at the SS corner, so they hold the 5% late derate.
proc report_clock_tree {stage} {
    set dir $::build_dir/$stage
    file mkdir $dir
    set report [open $dir/clocks.rpt w]

    # LATENCY AND SKEW
    puts $report [format "%-10s %6s %9s %9s %9s %9s" clock sinks min_ps mean_ps max_ps skew_ps]
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        set pins [all_registers -clock $clock -clock_pins]
        if {[llength $pins] == 0} {
            continue
        }
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        set sorted [lsort -real $arrivals]
        set low [lindex $sorted 0]
        set high [lindex $sorted end]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock [llength $pins] $low $mean $high \
            [expr {$high - $low}]]
    }

    # GATES
    puts $report ""
    puts $report [format "%-36s %10s %10s" "gate clock pin" late_ps early_ps]
    foreach cell [lsort -dictionary [lmap object [get_cells -hierarchical -filter "ref_name =~ ICG*"] {get_full_name $object}]] {
        set pin [get_pins $cell/CLK]
        puts $report [format "%-36s %10.1f %10.1f" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }

    # MACROS
    puts $report ""
    puts $report [format "%-44s %10s" "macro clock pin" late_ps]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[regexp {clk$} [[$iterm getMTerm] getName]]} {
                set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                puts $report [format "%-44s %10.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
            }
        }
    }

    # FORWARDED CLOCK
    puts $report ""
    set port [get_ports rail_clk]
    puts $report [format "%-10s %10.1f" rail_clk [get_property $port arrival_max_rise]]
    close $report

    report_clock_skew -digits 1 > $dir/skew.rpt
    report_clock_latency -digits 1 > $dir/latency.rpt
}

# Slack by group on whatever parasitics the session holds, in the format of the placement reports.
proc report_slack {stage} {
    set dir $::build_dir/$stage
    file mkdir $dir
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
}
