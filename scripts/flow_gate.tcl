set mode $::env(GATE_MODE)
set corner $::env(GATE_CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {$mode ni {layout drc}} {
    foreach lib [string map [list _SS_ _${corner}_] $::env(LIB_FILES)] {
        read_liberty $lib
    }
}
read_def $::env(GATE_DEF)
set block [ord::get_db_block]

# ROUTER CHECK
if {$mode eq "drc"} {
    set report $::env(GATE_WORK)/drc.rpt
    file delete $report
    drt::check_drc -output_file $report
    puts "GATE drc_done 1"
    exit 0
}

if {$mode eq "layout"} {
    # MACROS
    # A macro is legal when it is placed and fixed, lies inside the core, overlaps no other instance and has
    # every signal pin on a track of its layer. Rotated macros are refused, since their pins would run
    # across the layer's preferred direction.
    set core [$block getCoreArea]
    set macros {}
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros $inst
            lappend macro_boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    array set overlaps {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        foreach entry $macro_boxes {
            lassign $entry macro left bottom right top
            if {$inst ne $macro && $x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
                incr overlaps($macro)
            }
        }
    }

    array set tracks {}
    set illegal 0
    set pin_shapes 0
    foreach macro $macros {
        set box [$macro getBBox]
        set faults {}
        if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            lappend faults "status [$macro getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "outside the core"
        }
        if {[info exists overlaps($macro)]} {
            lappend faults "overlaps $overlaps($macro) instances"
        }
        set orient [$macro getOrient]
        if {$orient ni {R0 MY MX R180}} {
            lappend faults "rotated $orient"
        } else {
            set width [[$macro getMaster] getWidth]
            set height [[$macro getMaster] getHeight]
            set off_track 0
            foreach iterm [$macro getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        set layer [$shape getTechLayer]
                        set layer_name [$layer getName]
                        if {![info exists tracks($layer_name)]} {
                            set grid [$block findTrackGrid $layer]
                            if {$grid eq "NULL"} {
                                set tracks($layer_name) {}
                            } elseif {[$layer getDirection] eq "HORIZONTAL"} {
                                set tracks($layer_name) [lsort -integer -unique [$grid getGridY]]
                            } else {
                                set tracks($layer_name) [lsort -integer -unique [$grid getGridX]]
                            }
                        }
                        if {[$layer getDirection] eq "HORIZONTAL"} {
                            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                            set at [expr {[$box yMin] + ($orient in {MX R180} ? $height - $y : $y)}]
                        } else {
                            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                            set at [expr {[$box xMin] + ($orient in {MY R180} ? $width - $x : $x)}]
                        }
                        incr pin_shapes
                        if {[lsearch -exact -integer -sorted $tracks($layer_name) $at] < 0} {
                            incr off_track
                        }
                    }
                }
            }
            if {$off_track} {
                lappend faults "$off_track pin shapes off their tracks"
            }
        }
        if {[llength $faults]} {
            incr illegal
            puts "GATE_ITEM illegal_macros [$macro getName]: [join $faults {, }]"
        }
    }
    puts "GATE macros [llength $macros]"
    puts "GATE macro_pin_shapes $pin_shapes"
    puts "GATE illegal_macros $illegal"

    # SUPPLY
    # Every supply pin of every instance must sit on a net of its own kind, and each supply net must be
    # in one piece.
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr unconnected
                puts "GATE_ITEM unconnected_supply [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach net {VDD VSS} {
        set report $::env(GATE_WORK)/grid_$net.rpt
        file delete $report
        if {[catch {check_power_grid -net $net -error_file $report} message] || [file exists $report]} {
            incr unconnected
            puts "GATE_ITEM unconnected_supply $net is not in one piece: $message"
        }
    }
    puts "GATE unconnected_supply $unconnected"

    # ROUTING
    set unrouted 0
    set routed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            puts "GATE_ITEM unrouted_nets [$net getName]"
        } else {
            incr routed
        }
    }
    puts "GATE routed_nets $routed"
    puts "GATE unrouted_nets $unrouted"
    exit 0
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(GATE_WORK)/$mode.spef
write_spef $spef
read_spef $spef
file delete $spef

# CONSTRAINTS
# The markers bound the warnings of the SDC, which the driver counts as commands that matched nothing.
set ::clock_tree_built 1
puts "GATE_SDC_BEGIN"
read_sdc $::env(GATE_SDC)
puts "GATE_SDC_END"

# UNCONSTRAINED ENDPOINTS
# A forwarded clock's output port is the source of its own clock, not a data endpoint, so it is left out.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set report $::env(GATE_WORK)/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set lines [split [read $handle] \n]
close $handle
set unconstrained {}
set listed 0
foreach line $lines {
    if {[regexp {^Warning: There (is|are) ([0-9]+) unconstrained endpoints?} $line -> verb count]} {
        set listed 1
        continue
    }
    if {$listed && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        lappend unconstrained $name
    } else {
        set listed 0
    }
}

# check_setup does not list an output whose delay was taken off by unset_output_delay, so every
# output port is also asked for a timed path.
foreach port [all_outputs] {
    if {[llength [find_timing_paths -to $port -path_delay max]] == 0} {
        lappend unconstrained [get_full_name $port]
    }
}
set count 0
foreach name [lsort -unique $unconstrained] {
    if {$name in $clock_sources} {
        puts "GATE_NOTE clock source $name left out of the unconstrained endpoints"
    } else {
        incr count
        puts "GATE_ITEM unconstrained_endpoints $name"
    }
}
puts "GATE unconstrained_endpoints $count"

# SLACK
# Setup is judged at SS only, hold at both corners.
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
foreach check $checks {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $check -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed $name path in $mode at $corner"
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    set failing {}
    foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        lappend failing [get_full_name [get_property $path endpoint]]
    }
    puts [format "GATE worst_%s %.1f" $name $worst]
    puts "GATE failing_$name [llength [lsort -unique $failing]]"
}
