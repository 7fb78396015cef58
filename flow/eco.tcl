source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/spares.tcl

set ::clock_tree_built 1
set mode $::env(ECO_MODE)
set start_stage $::env(ECO_START)
set out_stage $::env(ECO_STAGE)
set dir $build_dir/$out_stage
file mkdir $dir
load_scenes $start_stage
set_dont_use [env_list LAYOUT_DONT_USE]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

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

# START STATE
# Every cell of the start database is recorded with its master and place, for the change report.
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![is_physical $inst]} {
        dict set start_cells [plain_name $inst] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}
extract_parasitics -for_timing -ext_model_file $rules
read_modes
report_slack $out_stage/start

# PATCH COMMANDS
set new_cells {}
set touched_nets [dict create]
set old_nets {}

proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name is not in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[plain_name $inst] has no pin $pin"
    }
    return $iterm
}

# An input port reaches the logic through its port buffer, after any hold buffers ahead of it, so
# new loads join that buffer's output as the start logic does.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is not in the database"
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                set output [[find_iterm $inst Y] getNet]
                if {[string match input* [$inst getName]]} {
                    return $output
                }
                lappend next $output
            }
        }
        set nets $next
    }
    return [$bterm getNet]
}

proc resolve {kind value} {
    switch $kind {
        new {
            set net [$::block findNet $value]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $value]
            }
            return $net
        }
        instance {
            lassign $value name pin
            set net [[find_iterm [find_inst $name] $pin] getNet]
            if {$net eq "NULL"} {
                error "$name/$pin drives no net"
            }
            return $net
        }
        port {
            return [port_net $value]
        }
        default {
            error "cone input of kind $kind is not handled"
        }
    }
}

proc eco_cell {name master} {
    if {$::mode ne "functional"} {
        error "a metal-only change places no cell: $name"
    }
    set library_cell [$::db findMaster $master]
    if {$library_cell eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $::block $library_cell $name]
    lappend ::new_cells $inst
    return $inst
}

# Spares are dont_touch against repair, so a rewiring lifts that for the edit alone.
proc eco_connect {name pin kind value} {
    set net [resolve $kind $value]
    set inst [find_inst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [find_iterm $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend ::old_nets [$old getName]
    }
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $held
}

proc eco_disconnect {name pin} {
    set inst [find_inst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [find_iterm $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
    }
    $inst setDoNotTouch $held
}

proc eco_register {name master sibling} {
    set inst [eco_cell $name $master]
    set clock [[find_iterm [find_inst $sibling] CLK] getNet]
    [find_iterm $inst CLK] connect $clock
    touch $clock
    set ::new_register_clock([$inst getName]) $sibling
}

proc eco_sink {kind name reference_kind value} {
    set net [resolve $reference_kind $value]
    if {$kind eq "register"} {
        set iterm [find_iterm [find_inst $name] D]
    } else {
        set driver [[[$::block findBTerm $name] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "output $name has no port buffer"
        }
        set iterm [find_iterm [$driver getInst] A]
    }
    set old [$iterm getNet]
    $iterm disconnect
    touch $old
    lappend ::old_nets [$old getName]
    $iterm connect $net
    touch $net
}

# REMOVE FILL AND LOCK THE START CELLS
# A metal-only change keeps every cell and filler where it is, so it skips this, the sweep, the
# placement, the repair and the new fill.
set start_status [dict create]
if {$mode eq "functional"} {
    remove_fillers
    foreach inst [$block getInsts] {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

global_route -start_incremental
source $::env(ECO_PATCH)

# SWEEP
# Gates left driving nothing after the cut are removed, back to the registers and ports.
set removed {}
set queue [expr {$mode eq "functional" ? $old_nets : {}}]
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$driver isDoNotTouch] || [$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend queue [$input getName]
                touch $input
            }
        }
        lappend removed [list [plain_name $driver] [[$driver getMaster] getName] "drives nothing once the changed cones are rebuilt"]
        odb::dbInst_destroy $driver
    }
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
}

# PLACE THE NEW CELLS
# Each new cell starts at the mean of the placed cells that share its nets, working inward from
# the cone's leaves and sinks, and the legalizer then moves only the unlocked cells.
proc neighbour_centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
                lassign [dict get $placed [$neighbour getName]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed [$inst getName] [$inst getLocation]
    }
}
set waiting $new_cells
while {[llength $waiting] > 0} {
    set next {}
    set centres [dict create]
    foreach inst $waiting {
        set centre [neighbour_centre $inst $placed]
        if {$centre eq {}} {
            lappend next $inst
        } else {
            dict set centres [$inst getName] $centre
        }
    }
    if {[dict size $centres] == 0} {
        error "[llength $next] new cells share no net with a placed cell"
    }
    dict for {name centre} $centres {
        dict set placed $name $centre
        set inst [$block findInst $name]
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $next
}

# SPARE CELLS
set spares {}
if {$mode eq "functional"} {
    set spares [place_spares $dir/spares.rpt $new_cells]
}

# LEGALIZE
if {$mode eq "functional"} {
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $start_status [$inst getName]]
        }
    }
}
check_placement -verbose
global_connect

# REROUTE THE TOUCHED NETS
# Only nets whose pins changed lose their wires. The tie nets of the spares are new and have none.
set rerouted 0
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
            incr rerouted
        }
    }
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
detailed_route -output_drc $dir/drc.rpt -droute_end_iter 64 -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# REPAIR ON EXTRACTED WIRES
# The start layout met every check, so any path that now fails runs through the patch.
extract_parasitics -for_timing -ext_model_file $rules
read_modes
report_slack $out_stage/routed
set cells_before [lmap inst [$block getInsts] {$inst getName}]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
if {$mode eq "functional"} {
    repair_on_routes -setup_margin 0 -hold_margin $::env(HOLD_MARGIN) \
        -extract_args [list -for_timing -ext_model_file $rules] -route_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
    read_modes
    report_slack $out_stage/repaired
}

# FILL AND CHECKS
if {$mode eq "functional"} {
    filler_placement [env_list FILL_CELLS]
    global_connect
}
check_placement -verbose
set violations [count_violations $dir/drc_check.rpt]
set antennas [check_antennas -report_file $dir/antenna.rpt]
set wiring_faults [check_wiring]

# CHANGE REPORT
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    if {[is_physical $inst]} {
        continue
    }
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_cells $name]} {
        lappend added [list $name $master]
        continue
    }
    lassign [dict get $start_cells $name] start_master x y
    if {$master ne $start_master} {
        lappend resized [list $name $start_master $master]
    }
    if {[list $x $y] ne [$inst getLocation]} {
        lappend moved [list $name $x $y {*}[$inst getLocation]]
    }
}
set report [open $dir/changes.rpt w]
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "spare_cells [llength $spares]"
puts $report "nets_rerouted $rerouted"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "wiring_faults $wiring_faults"
foreach item $removed {
    puts $report "removed [join $item { | }]"
}
foreach item $resized {
    puts $report "resized [join $item { }]"
}
foreach item $moved {
    puts $report "moved [join $item { }]"
}
foreach item $added {
    puts $report "added [join $item { }]"
}
close $report

save_stage $out_stage
