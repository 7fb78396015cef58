# Arrivals are late-derated rise arrivals at the SS corner, so they hold the 5% late derate.
proc report_clock_tree {stage} {
    set dir $::build_dir/$stage
    file mkdir $dir
    set report [open $dir/clocks.rpt w]

    # LATENCY AND SKEW
    puts $report [format "%-10s %6s %9s %9s %9s %9s %9s" clock sinks min_ps mean_ps max_ps skew_ps slew_ps]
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
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        puts $report [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $pins] $low $mean $high \
            [expr {$high - $low}] $slew]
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

# Slack by scene and capturing clock, on whatever parasitics the session holds. Setup is judged at SS only.
proc clock_of {path} {
    set clock [get_property $path endpoint_clock]
    return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}

proc report_slack {stage} {
    set dir $::build_dir/$stage
    file mkdir $dir
    set summary [open $dir/timing.rpt w]
    puts $summary [format "%-9s %-10s %6s %10s %12s %8s" scene clock check worst_ps tns_ps failing]
    foreach scene [lsort [lmap object [get_scenes] {get_name $object}]] {
        set checks [expr {[string match *_ss $scene] ? {max min} : {min}}]
        foreach check $checks {
            array unset worst
            array unset tns
            array unset failing
            foreach path [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1] {
                set clock [clock_of $path]
                set slack [get_property $path slack]
                if {![info exists worst($clock)] || $slack < $worst($clock)} {
                    set worst($clock) $slack
                    set tns($clock) 0.0
                    set failing($clock) 0
                }
            }
            foreach path [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0] {
                set clock [clock_of $path]
                if {![info exists worst($clock)]} {
                    lassign [list [get_property $path slack] 0.0 0] worst($clock) tns($clock) failing($clock)
                }
                set tns($clock) [expr {$tns($clock) + [get_property $path slack]}]
                incr failing($clock)
            }
            foreach clock [lsort [array names worst]] {
                puts $summary [format "%-9s %-10s %6s %10.1f %12.1f %8d" $scene $clock \
                    [expr {$check eq "max" ? "setup" : "hold"}] $worst($clock) $tns($clock) $failing($clock)]
            }
        }
    }
    close $summary

    report_checks -path_delay max -scenes [get_scenes *_ss] -group_path_count 5 -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1 > $dir/paths_setup.rpt
    report_checks -path_delay min -group_path_count 3 -digits 1 > $dir/paths_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/design_rules.rpt
    report_design_area > $dir/area.rpt
}
