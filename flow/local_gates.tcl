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

proc spread_of {values} {
    return [list [mean_of $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Mean, earliest and latest late arrival of every lane's other sinks and of every gate's flops, on
# fresh estimates.
proc measure_local_gates {} {
    estimate_parasitics -placement
    set lanes [dict create]
    dict for {lane sinks} $::lane_sinks {
        dict set lanes $lane [spread_of [late_arrivals $sinks]]
    }
    set gates [dict create]
    foreach entry $::local_gates {
        set name [lindex $entry 0]
        dict set gates $name [spread_of [late_arrivals [dict get $::gate_flops $name]]]
    }
    return [list $lanes $gates]
}

# A gate's cost is the range of its lane's other sinks plus the distance of its farthest flop from
# their mean, so that a choice keeps its flops inside the lane and the other sinks together.
proc gate_cost {measured name} {
    lassign $measured lanes gates
    lassign [dict get $lanes [dict get $::gate_lane $name]] mean low high
    lassign [dict get $gates $name] gate_mean gate_low gate_high
    set reach [expr {max(abs($gate_low - $mean), abs($gate_high - $mean))}]
    return [list [expr {$high - $low + $reach}] [expr {$high - $low}] [expr {$gate_mean - $mean}] $reach]
}

# A choice is the net a gate hangs on together with the gate's own cell, or the cell of the buffer
# that drives that net.
proc set_choice {name kind value} {
    set block [ord::get_db_block]
    set gate [$block findInst $name]
    set clock [$gate findITerm CLK]
    if {$kind eq "driver"} {
        [[driver_of [$clock getNet]] getInst] swapMaster [[ord::get_db] findMaster $value]
        return
    }
    lassign $value net cell
    $clock disconnect
    $clock connect [$block findNet $net]
    $gate swapMaster [[ord::get_db] findMaster $cell]
}

proc current_choice {name kind} {
    set gate [[ord::get_db_block] findInst $name]
    set net [[$gate findITerm CLK] getNet]
    if {$kind eq "driver"} {
        return [[[[driver_of $net] getInst] getMaster] getName]
    }
    return [list [$net getName] [[$gate getMaster] getName]]
}

proc choices {name kind nets} {
    if {$kind eq "driver"} {
        return [lsort -unique [concat [current_choice $name driver] [env_list LOCAL_GATE_FEED_CELLS]]]
    }
    set pairs {}
    foreach net [dict get $nets $name] {
        foreach cell [env_list LOCAL_GATE_CELLS] {
            lappend pairs [list $net $cell]
        }
    }
    return $pairs
}

# Buffer levels from a net down to its nearest register or macro. Every net below the lane gate and
# its pads that a buffer of the tree drives is added to feeds with that depth and the cells on it, its
# driver and its buffers, by which its distance from a gate is judged.
proc feed_depth {net feeds_name} {
    upvar $feeds_name feeds
    set cells {}
    set depth 1000
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend cells $inst
            set depth [expr {min($depth, [feed_depth [[$inst findITerm Y] getNet] feeds] + 1)}]
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            set depth 0
        }
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]] && ![string match pad_* [[$driver getInst] getName]]} {
        lappend feeds [list [$net getName] [concat [$driver getInst] $cells] $depth]
    }
    return $depth
}

# HANG
# A gate goes to the centroid of its flops and may hang on any net of its lane's tree that lies up
# to LOCAL_GATE_LEVELS buffers above a leaf and within LOCAL_GATE_REACH um of the nearest such net.
# It stays the last clock cell before its flops on each of them. A gate is slower than the leaf
# buffers beside it, and an ICGx8DC loads its net with 5.9 fF against 0.85 fF for a BUFx8 leaf
# buffer, so a net above the leaves' own or a stronger driver of its net can suit it better. The
# nets are listed before the first gate hangs, since a gate would make its net look like a leaf.
# Lanes have separate trees, so one gate of every lane is tried at a time, first on each of its
# nets as each cell of LOCAL_GATE_CELLS, then with the driver of its net as each cell of
# LOCAL_GATE_FEED_CELLS, and keeps the choice of lowest cost. The search repeats until no gate
# changes, three times at most.
proc hang_local_gates {report_file} {
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_modes

    # LANE SINKS AND NETS
    set lane_feeds [dict create]
    set ::lane_sinks [dict create]
    set ::lane_gates [dict create]
    set ::gate_lane [dict create]
    foreach entry $::local_gates {
        lassign $entry name lane lane_gate
        dict lappend ::lane_gates $lane $name
        dict set ::gate_lane $name $lane
        if {[dict exists $lane_feeds $lane]} {
            continue
        }
        set root [[[$block findInst $lane_gate] findITerm GCLK] getNet]
        set sinks {}
        set queue [list $root]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                } elseif {[is_buffer $inst]} {
                    lappend queue [[$inst findITerm Y] getNet]
                } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    lappend sinks $iterm
                }
            }
        }
        set feeds {}
        feed_depth $root feeds
        set feeds [lmap feed $feeds {
            if {[lindex $feed 2] < 1 || [lindex $feed 2] > $::env(LOCAL_GATE_LEVELS)} continue
            set feed
        }]
        if {[llength $sinks] == 0 || [llength $feeds] == 0} {
            error "the tree of lane $lane has no leaf buffer"
        }
        dict set lane_feeds $lane $feeds
        dict set ::lane_sinks $lane $sinks
    }

    # PLACES AND NETS
    set report [open $report_file w]
    puts $report [format "%-52s %-5s %5s %9s %-26s %5s %-26s %7s" "local gate" lane flops spread_um "net of the tree" \
        level "nearest cell on it" dist_um]
    set ::gate_flops [dict create]
    set nets [dict create]
    set first_cell [lindex [env_list LOCAL_GATE_CELLS] end]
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
        set spread [tcl::mathfunc::max {*}[lmap iterm $flops {distance [$iterm getInst] $x $y}]]

        set reach {}
        foreach feed [dict get $lane_feeds $lane] {
            lassign $feed net_name cells depth
            set nearest {}
            foreach cell $cells {
                set gap [distance $cell $x $y]
                if {$nearest eq {} || $gap < [lindex $nearest 0]} {
                    set nearest [list $gap [plain_name $cell]]
                }
            }
            lappend reach [list $net_name $depth {*}$nearest]
        }
        set reach [lsort -integer -index 2 $reach]
        set limit [expr {[lindex $reach 0 2] + [dbu $::env(LOCAL_GATE_REACH)]}]
        set candidates {}
        foreach item $reach {
            lassign $item net_name depth gap nearest
            if {$gap > $limit} {
                break
            }
            lappend candidates $net_name
            puts $report [format "%-52s %-5s %5d %9.1f %-26s %5d %-26s %7.1f" [plain_name $gate] lane$lane \
                [llength $flops] [um $spread] $net_name $depth $nearest [um $gap]]
        }
        dict set nets $name $candidates
        [$gate findITerm CLK] connect [$block findNet [lindex $candidates 0]]
        $gate swapMaster [[ord::get_db] findMaster $first_cell]
    }

    # SEARCH
    puts $report ""
    puts $report [format "%-4s %-52s %-6s %-50s %9s %9s %9s %9s" pass "local gate" kind "choice tried" range_ps miss_ps \
        reach_ps cost_ps]
    set slots [tcl::mathfunc::max {*}[lmap {lane names} $::lane_gates {llength $names}]]
    for {set pass 1} {$pass <= 3} {incr pass} {
        set changed 0
        for {set slot 0} {$slot < $slots} {incr slot} {
            foreach kind {hang driver} {
                set options [dict create]
                dict for {lane names} $::lane_gates {
                    set name [lindex $names $slot]
                    if {$name ne {}} {
                        dict set options $name [choices $name $kind $nets]
                    }
                }
                set count [tcl::mathfunc::max {*}[lmap {name values} $options {llength $values}]]
                set before [dict create]
                dict for {name values} $options {
                    dict set before $name [current_choice $name $kind]
                }
                set best [dict create]
                for {set index 0} {$index < $count} {incr index} {
                    dict for {name values} $options {
                        set value [lindex $values $index]
                        if {$value ne {}} {
                            set_choice $name $kind $value
                        }
                    }
                    set measured [measure_local_gates]
                    dict for {name values} $options {
                        set value [lindex $values $index]
                        if {$value eq {}} {
                            continue
                        }
                        set cost [gate_cost $measured $name]
                        puts $report [format "%-4d %-52s %-6s %-50s %9.1f %9.1f %9.1f %9.1f" $pass \
                            [plain_name [$block findInst $name]] $kind $value [lindex $cost 1] [lindex $cost 2] \
                            [lindex $cost 3] [lindex $cost 0]]
                        if {![dict exists $best $name] || [lindex $cost 0] < [lindex [dict get $best $name] 1]} {
                            dict set best $name [list $value [lindex $cost 0]]
                        }
                    }
                }
                dict for {name choice} $best {
                    if {[lindex $choice 0] ne [dict get $before $name]} {
                        incr changed
                    }
                    set_choice $name $kind [lindex $choice 0]
                }
            }
        }
        puts "local gates, search pass $pass: $changed changes"
        if {$changed == 0} {
            break
        }
    }

    # CHOICE
    puts $report ""
    puts $report [format "%-52s %-24s %-26s %-22s %9s %9s %9s %9s %9s" "local gate" cell "net of the tree" driver \
        lane_ps mean_ps min_ps max_ps miss_ps]
    lassign [measure_local_gates] lanes gates
    foreach entry $::local_gates {
        lassign $entry name lane
        set gate [$block findInst $name]
        $gate setDoNotTouch 1
        set target [lindex [dict get $lanes $lane] 0]
        lassign [dict get $gates $name] mean low high
        puts $report [format "%-52s %-24s %-26s %-22s %9.1f %9.1f %9.1f %9.1f %9.1f" [plain_name $gate] \
            [[$gate getMaster] getName] [[[$gate findITerm CLK] getNet] getName] [current_choice $name driver] $target \
            $mean $low $high [expr {$mean - $target}]]
        puts [format "%s on %s as %s, its flops %.1f ps from the lane's mean" [plain_name $gate] \
            [[[$gate findITerm CLK] getNet] getName] [[$gate getMaster] getName] [expr {$mean - $target}]]
    }
    close $report
}
