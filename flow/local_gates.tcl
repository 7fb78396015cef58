proc clock_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || [set driver [driver_of $net]] eq "NULL"} {
        return NULL
    }
    return [$driver getInst]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# TAKE OFF
# A local gate is a clock gate behind a lane gate, and a lane gate is one that the clock root drives.
proc take_off_local_gates {} {
    set block [ord::get_db_block]
    set ::local_gates {}
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} {
            continue
        }
        set above [clock_driver [$inst findITerm CLK]]
        if {$above eq "NULL" || ![is_clock_gate $above] || ![regexp $::env(LANE_NAME_PATTERN) [plain_name $above] -> lane]} {
            continue
        }
        set root [clock_driver [$above findITerm CLK]]
        if {$root ne "NULL" && [is_clock_gate $root]} {
            error "[plain_name $inst] is clocked through two gates, [plain_name $above] and [plain_name $root]"
        }
        if {![regexp $::env(LANE_NAME_PATTERN) [plain_name $inst] -> own_lane] || $own_lane != $lane} {
            error "[plain_name $inst] is clocked by the gate of lane $lane but is not in that lane"
        }
        lappend ::local_gates [list [$inst getName] $lane [$above getName]]
        odb::dbBoolProperty_create $inst local_gate 1
        [$inst findITerm CLK] disconnect
    }
    if {[llength $::local_gates] == 0} {
        error "LOCAL_GATES is set, but no clock gate stands behind a lane gate"
    }
    puts "took [llength $::local_gates] local gates off the lane clock nets"
}

# A local gate must drive register clock pins only.
proc gated_flops {gate} {
    set flops {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master isBlock] || [is_clock_gate [$iterm getInst]]} {
            error "local gate [plain_name $gate] drives [plain_name [$iterm getInst]], which is no register"
        }
        lappend flops $iterm
    }
    if {[llength $flops] == 0} {
        error "local gate [plain_name $gate] drives no register"
    }
    return $flops
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc late_arrivals {iterms} {
    return [lmap iterm $iterms {
        get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
    }]
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Late arrivals of every gate's flops and of its lane's other registers, on fresh estimates.
proc measure_local_gates {} {
    estimate_parasitics -placement
    set lane_mean [dict create]
    dict for {lane registers} $::lane_registers {
        dict set lane_mean $lane [mean_of [late_arrivals $registers]]
    }
    set result [dict create]
    foreach entry $::local_gates {
        lassign $entry name lane
        set arrivals [late_arrivals [dict get $::gate_flops $name]]
        dict set result $name [list [mean_of $arrivals] [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [dict get $lane_mean $lane]]
    }
    return $result
}

# Every cell of LOCAL_GATE_CELLS is tried on all gates at once, and each gate keeps the one that
# brings the mean arrival of its flops nearest the mean of its lane's other registers.
proc size_local_gates {} {
    set block [ord::get_db_block]
    set best [dict create]
    foreach cell [env_list LOCAL_GATE_CELLS] {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "no cell $cell"
        }
        foreach entry $::local_gates {
            [$block findInst [lindex $entry 0]] swapMaster $master
        }
        dict for {name figures} [measure_local_gates] {
            lassign $figures mean low high target
            set miss [expr {$mean - $target}]
            if {![dict exists $best $name] || abs($miss) < abs([lindex [dict get $best $name] 1])} {
                dict set best $name [list $cell $miss]
            }
        }
    }
    dict for {name choice} $best {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
    }
}

# HANG
# A gate goes to the centroid of its flops and first hangs on the net above the nearest leaf buffer
# of its lane. The other nets above leaves within LOCAL_GATE_REACH um of the nearest are then tried
# in turn, since those nets differ by 10 to 20 ps and a gate drives more flops than a leaf buffer,
# and each gate keeps the net that brings its flops nearest the lane's mean. The leaves are listed
# before the first gate hangs, since a gate on a net above the leaves would make that net look like
# a leaf. The macros' buffers are no leaves.
proc hang_local_gates {report_file} {
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_modes

    set lane_leaves [dict create]
    set ::lane_registers [dict create]
    foreach entry $::local_gates {
        lassign $entry name lane lane_gate
        if {[dict exists $lane_leaves $lane]} {
            continue
        }
        set leaves {}
        set registers {}
        foreach net [leaf_nets [[[$block findInst $lane_gate] findITerm GCLK] getNet]] {
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
                continue
            }
            set loads {}
            set macros 0
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                } elseif {[$master isBlock]} {
                    incr macros
                } elseif {[$master isSequential]} {
                    lappend loads $iterm
                }
            }
            if {$macros == 0} {
                lappend leaves [$driver getInst]
                lappend registers {*}$loads
            }
        }
        if {[llength $leaves] == 0} {
            error "the tree of lane $lane has no leaf buffer"
        }
        dict set lane_leaves $lane $leaves
        dict set ::lane_registers $lane $registers
    }

    set ::gate_flops [dict create]
    set feeds [dict create]
    foreach entry $::local_gates {
        lassign $entry name lane
        set gate [$block findInst $name]
        set flops [gated_flops $gate]
        dict set ::gate_flops $name $flops
        set x 0.0
        set y 0.0
        foreach iterm $flops {
            lassign [[$iterm getInst] getLocation] flop_x flop_y
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
        }
        set x [expr {round($x / [llength $flops])}]
        set y [expr {round($y / [llength $flops])}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED

        # Nets above leaves by the distance of their nearest leaf buffer
        set reach [dict create]
        foreach leaf [dict get $lane_leaves $lane] {
            set feed [[[$leaf findITerm A] getNet] getName]
            set gap [distance $leaf $x $y]
            if {![dict exists $reach $feed] || $gap < [lindex [dict get $reach $feed] 0]} {
                dict set reach $feed [list $gap [$leaf getName]]
            }
        }
        set order [lsort -integer -index 1 [lmap {feed figures} $reach {list $feed [lindex $figures 0] [lindex $figures 1]}]]
        set limit [expr {[lindex $order 0 1] + [dbu $::env(LOCAL_GATE_REACH)]}]
        dict set feeds $name [lmap item $order {
            if {[lindex $item 1] > $limit} break
            set item
        }]
        [$gate findITerm CLK] connect [$block findNet [lindex $order 0 0]]
    }
    size_local_gates

    # FEEDS
    set tried [dict create]
    set rounds [tcl::mathfunc::max {*}[lmap {name candidates} $feeds {llength $candidates}]]
    for {set round 0} {$round < $rounds} {incr round} {
        foreach entry $::local_gates {
            set name [lindex $entry 0]
            set candidate [lindex [dict get $feeds $name] $round]
            if {$candidate ne {}} {
                set clock [[$block findInst $name] findITerm CLK]
                $clock disconnect
                $clock connect [$block findNet [lindex $candidate 0]]
            }
        }
        dict for {name figures} [measure_local_gates] {
            set candidate [lindex [dict get $feeds $name] $round]
            if {$candidate ne {}} {
                dict set tried $name $round [concat $candidate $figures]
            }
        }
    }

    set report [open $report_file w]
    puts $report [format "%-52s %-5s %5s %9s %-26s %-26s %7s %9s %9s %9s" "local gate" lane flops spread_um \
        "net above the leaves" "nearest leaf on it" dist_um target_ps mean_ps miss_ps]
    foreach entry $::local_gates {
        lassign $entry name lane
        set gate [$block findInst $name]
        lassign [$gate getLocation] x y
        set spread [tcl::mathfunc::max {*}[lmap iterm [dict get $::gate_flops $name] {distance [$iterm getInst] $x $y}]]
        set best {}
        dict for {round figures} [dict get $tried $name] {
            lassign $figures feed gap leaf mean low high target
            set miss [expr {$mean - $target}]
            puts $report [format "%-52s %-5s %5d %9.1f %-26s %-26s %7.1f %9.1f %9.1f %9.1f" [plain_name $gate] lane$lane \
                [llength [dict get $::gate_flops $name]] [um $spread] $feed [string map {\\ {}} $leaf] [um $gap] \
                $target $mean $miss]
            if {$best eq {} || abs($miss) < abs([lindex $best 1])} {
                set best [list $feed $miss]
            }
        }
        set clock [$gate findITerm CLK]
        $clock disconnect
        $clock connect [$block findNet [lindex $best 0]]
        puts $report [format "%-52s chosen %s" [plain_name $gate] [lindex $best 0]]
    }
    size_local_gates

    # CHOICE
    puts $report ""
    puts $report [format "%-52s %-24s %-26s %9s %9s %9s %9s %9s" "local gate" cell "net above the leaves" target_ps \
        mean_ps min_ps max_ps miss_ps]
    dict for {name figures} [measure_local_gates] {
        set gate [$block findInst $name]
        $gate setDoNotTouch 1
        lassign $figures mean low high target
        puts $report [format "%-52s %-24s %-26s %9.1f %9.1f %9.1f %9.1f %9.1f" [plain_name $gate] [[$gate getMaster] getName] \
            [[[$gate findITerm CLK] getNet] getName] $target $mean $low $high [expr {$mean - $target}]]
        puts [format "%s on %s as %s, its flops %.1f ps from the lane's mean" [plain_name $gate] \
            [[[$gate findITerm CLK] getNet] getName] [[$gate getMaster] getName] [expr {$mean - $target}]]
    }
    close $report
}
