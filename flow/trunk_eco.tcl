source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/clock_report.tcl

# TRUNK ECO ON THE ROUTED LAYOUT
# The clock tree stage pads the regions on placement estimates, and extraction of the routes then
# moves the regions apart: on release 2.0 it took 30 to 40 ps off the lanes' arrivals but about
# 10 ps off the control region's. This stage sets the trunk pads again from arrivals on the extracted
# routes, so that the clk_core skew and the spread of the port registers keep a margin below the
# clock report's limits, and reroutes only the nets whose pins change.
set ::clock_tree_built 1
load_scenes route
set_dont_use [env_list LAYOUT_DONT_USE]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set dir $build_dir/trunk_eco
file mkdir $dir
set skew_target $::env(TRUNK_ECO_SKEW)
set spread_target $::env(TRUNK_ECO_PORT_SPREAD)
set rounds $::env(TRUNK_ECO_ROUNDS)
set pad_master [[ord::get_db] findMaster $::env(TRUNK_PAD_BUFFER)]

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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[plain_name $inst] drives no net"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Local gates (LOCAL_GATES) stand in for leaf buffers inside the lanes' trees.
proc is_local_gate {inst} {
    return [expr {[odb::dbBoolProperty_find $inst local_gate] ne "NULL"}]
}

proc is_pad {inst} {
    return [string match pad_* [$inst getName]]
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Register and macro clock pins below a net, through buffers, inverters and local gates. A regional
# gate ends the search, so the control region leaves out the registers of clk_sm.
proc sinks_below {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_gate $inst] && ![is_local_gate $inst]} {
                continue
            }
            if {[regexp {^(BUF|HB|CKBUF|INV|ICG)} [$master getName]]} {
                lappend queue [output_net $inst]
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# REGIONS
# A region's pads run in a chain from its head net to the pins of its tree, and a new pad goes in
# next to those pins. The regional gates hang on the trunk's branches; the divide gate hangs on the
# control gate's output and heads clk_sm's region; the ungated registers sit below the branch
# buffer branch_ungated, whose input the pads drive; the bus region starts at the hclk root mux.
set gate_of [dict create]
set divider ""
foreach inst [$block getInsts] {
    if {![is_gate $inst] || [is_local_gate $inst]} {
        continue
    }
    set clock_driver [[driver_of [[$inst findITerm CLK] getNet]] getInst]
    if {[is_gate $clock_driver]} {
        set divider $inst
    } elseif {[regexp $::env(LANE_NAME_PATTERN) [plain_name $inst] -> lane]} {
        dict set gate_of lane$lane $inst
    } else {
        dict set gate_of control $inst
    }
}
if {$divider eq "" || ![dict exists $gate_of control] || [dict size $gate_of] != $lanes + 1} {
    error "found [dict size $gate_of] regional gates and [expr {$divider eq {} ? {no} : {a}}] divide gate"
}
set ungated_buffer [$block findInst branch_ungated]
if {$ungated_buffer eq "NULL"} {
    error "the trunk has no branch_ungated buffer"
}
set hclk_net [[$block findBTerm hclk] getNet]
set bus_root ""
foreach iterm [$hclk_net getITerms] {
    if {[$iterm isInputSignal]} {
        set bus_root [output_net [$iterm getInst]]
    }
}
if {$bus_root eq ""} {
    error "port hclk drives no cell"
}

# The pins at the end of a region's chain and the number of pads in it.
proc chain_end {region} {
    if {$region eq "ungated"} {
        set pins [list [$::ungated_buffer findITerm A]]
        set pads 0
        set inst [[driver_of [[lindex $pins 0] getNet]] getInst]
        while {[is_pad $inst]} {
            incr pads
            set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
        }
        return [list $pins $pads]
    }
    switch -glob $region {
        divided {set net [output_net $::divider]}
        bus {set net $::bus_root}
        default {set net [output_net [dict get $::gate_of $region]]}
    }
    set pads 0
    while 1 {
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $::divider} {
                lappend pins $iterm
            }
        }
        if {[llength $pins] == 1 && [is_pad [[lindex $pins 0] getInst]]} {
            incr pads
            set net [output_net [[lindex $pins 0] getInst]]
            continue
        }
        if {[llength $pins] == 0} {
            error "the $region chain ends on a net without loads"
        }
        return [list $pins $pads]
    }
}

proc region_sinks {region} {
    lassign [chain_end $region] pins
    if {$region eq "ungated"} {
        return [sinks_below [output_net $::ungated_buffer]]
    }
    return [sinks_below [[lindex $pins 0] getNet]]
}

set regions [concat [lsort [dict keys $gate_of]] ungated divided bus]
# The clk_core regions whose port registers are held to their mean; clk_sm and hclk each have one region.
set core_regions [concat [lsort [dict keys $gate_of]] ungated]

# PORT REGISTERS
# As in the clock report: registers that an input port reaches or that reach an output port, other
# than through the clocks, resets and scan controls. Scan inputs reach only the disabled scan pins.
set skipped {clk_core hclk clk_scan scan_mode scan_en rst_core_n rail_clk}
set port_cells [dict create]
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name ni $skipped && ![string match scan_in* $name]} {
        foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
            dict set port_cells [get_full_name $cell] 1
        }
    }
}
foreach port [get_ports -filter "direction == output"] {
    if {[get_full_name $port] ni $skipped} {
        foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
            dict set port_cells [get_full_name $cell] 1
        }
    }
}

# ARRIVALS
# Late rise arrivals, the latest over the loaded modes and corners: the shift mode at SS, whose
# clk_scan runs through both root muxes and so sets the bus region against the others.
proc measure {} {
    set result [dict create]
    foreach region $::regions {
        lassign [chain_end $region] pins pads
        set low Inf
        set high -Inf
        set total 0.0
        set count 0
        set ports [list 0 0.0 Inf -Inf]
        foreach iterm [region_sinks $region] {
            set arrival [get_property [pin_of $iterm] arrival_max_rise]
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
            set total [expr {$total + $arrival}]
            incr count
            if {$region in $::core_regions && [dict exists $::port_cells [plain_name [$iterm getInst]]]} {
                lassign $ports port_count port_total port_low port_high
                set ports [list [incr port_count] [expr {$port_total + $arrival}] [expr {min($port_low, $arrival)}] \
                    [expr {max($port_high, $arrival)}]]
            }
        }
        if {$count == 0 || ![string is double -strict $high] || abs($high) == Inf} {
            error "no clock arrival in region $region"
        }
        dict set result $region [list $pads $count $low [expr {$total / $count}] $high $ports]
    }
    return $result
}

# Extracted delay of the pads that stand, from input to output.
proc pad_delay {} {
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_pad $inst]} {
            lappend delays [expr {[get_property [pin_of [$inst findITerm Y]] arrival_max_rise] - \
                [get_property [pin_of [$inst findITerm A]] arrival_max_rise]}]
        }
    }
    if {[llength $delays] == 0} {
        return $::env(TRUNK_PAD_DELAY)
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Skew, latest arrival and port-register spread once each region moves by its shift in ps.
proc predict {measured shifts} {
    set low Inf
    set high -Inf
    set port_total 0.0
    set port_count 0
    foreach region $::regions shift $shifts {
        lassign [dict get $measured $region] pads count region_low mean region_high ports
        set low [expr {min($low, $region_low + $shift)}]
        set high [expr {max($high, $region_high + $shift)}]
        lassign $ports count total
        set port_total [expr {$port_total + $total + $count * $shift}]
        incr port_count $count
    }
    if {$port_count == 0} {
        error "no port register in the clk_core regions"
    }
    set port_mean [expr {$port_total / $port_count}]
    set spread 0.0
    foreach region $::regions shift $shifts {
        lassign [lindex [dict get $measured $region] 5] count total port_low port_high
        if {$count > 0} {
            set spread [expr {max($spread, abs($port_low + $shift - $port_mean), abs($port_high + $shift - $port_mean))}]
        }
    }
    return [list [expr {$high - $low}] $high $spread]
}

# CHOICE
# Each region may lose one of its pads or gain up to two, and no region may end later than the
# latest register ends now. Of the choices that bring the skew and the spread within their targets,
# the one with the fewest pad changes wins, then the one with the larger margin; if none does, the
# one with the larger margin.
proc choose {measured delay} {
    set choices {{}}
    foreach region $::regions {
        set pads [lindex [dict get $measured $region] 0]
        set next {}
        foreach choice $choices {
            for {set count [expr {$pads > 0 ? -1 : 0}]} {$count <= 2} {incr count} {
                lappend next [concat $choice $count]
            }
        }
        set choices $next
    }
    set latest [lindex [predict $measured [lmap region $::regions {expr 0}]] 1]
    set best {}
    foreach choice $choices {
        set shifts [lmap count $choice {expr {$count * $delay}}]
        lassign [predict $measured $shifts] skew high spread
        if {$high > $latest + 0.01} {
            continue
        }
        set changes 0
        foreach count $choice {
            incr changes [expr {abs($count)}]
        }
        set margin [expr {min(($::skew_target - $skew) / $::skew_target, ($::spread_target - $spread) / $::spread_target)}]
        set key [list [expr {$margin >= 0 ? 0 : 1}] [expr {$margin >= 0 ? $changes : 0}] [expr {-$margin}]]
        if {$best eq {} || [key_less $key $best_key]} {
            set best $choice
            set best_key $key
            set best_figures [list $skew $high $spread]
        }
    }
    return [list $best $best_figures]
}

proc key_less {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return 1
        }
        if {$x > $y} {
            return 0
        }
    }
    return 0
}

# EDITS
set pad_index 0
foreach inst [$block getInsts] {
    if {[regexp {^pad_.*_([0-9]+)$} [$inst getName] -> index]} {
        set pad_index [expr {max($pad_index, $index)}]
    }
}
set touched_nets [dict create]
set new_pads {}

# The trunk's cells are kept from repair, which also bars their pins from a new net for a moment.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

proc add_pad {region} {
    set block [ord::get_db_block]
    lassign [chain_end $region] pins
    set input [[lindex $pins 0] getNet]
    set name pad_${region}_[incr ::pad_index]
    set pad [odb::dbInst_create $block $::pad_master $name]
    $pad setLocation {*}[[[lindex $pins 0] getInst] getLocation]
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach iterm $pins {
        reconnect $iterm $net
    }
    [$pad findITerm A] connect $input
    [$pad findITerm Y] connect $net
    $pad setDoNotTouch 1
    dict set ::touched_nets [$input getName] 1
    dict set ::touched_nets [$net getName] 1
    lappend ::new_pads $name
    return $name
}

proc remove_pad {region} {
    lassign [chain_end $region] pins
    set net [[lindex $pins 0] getNet]
    set pad [[driver_of $net] getInst]
    if {![is_pad $pad]} {
        error "[plain_name $pad] ahead of $region is no pad"
    }
    set name [plain_name $pad]
    set input [[$pad findITerm A] getNet]
    foreach iterm $pins {
        reconnect $iterm $input
    }
    $pad setDoNotTouch 0
    odb::dbInst_destroy $pad
    dict unset ::touched_nets [$net getName]
    odb::dbNet_destroy $net
    dict set ::touched_nets [$input getName] 1
    return $name
}

proc region_line {region figures} {
    lassign $figures pads count low mean high ports
    return [format "%-8s %5d %6d %9.1f %9.1f %9.1f %6d" $region $pads $count $low $mean $high [lindex $ports 0]]
}

# ROUNDS
extract_parasitics -for_timing -ext_model_file $rules
read_modes
report_slack trunk_eco/start
set report [open $dir/trunk_eco.rpt w]
puts $report "Trunk pads set from extracted arrivals: late rise arrivals in ps, the latest over modes and corners."
puts $report [format "Targets: skew %.1f ps, port-register spread %.1f ps." $skew_target $spread_target]
set changed_rounds 0
for {set round 1} {$round <= $rounds + 1} {incr round} {
    set measured [measure]
    set delay [pad_delay]
    lassign [predict $measured [lmap region $regions {expr 0}]] skew high spread
    puts $report ""
    puts $report [format "MEASURED BEFORE ROUND %d: skew %.1f, latest %.1f, port-register spread %.1f, pad %.1f" \
        $round $skew $high $spread $delay]
    puts $report [format "%-8s %5s %6s %9s %9s %9s %6s" region pads sinks min_ps mean_ps max_ps ports]
    foreach region $regions {
        puts $report [region_line $region [dict get $measured $region]]
    }
    if {$round > $rounds || ($skew <= $skew_target && $spread <= $spread_target)} {
        break
    }
    lassign [choose $measured $delay] choice figures
    if {[lsearch -not -exact $choice 0] < 0} {
        puts $report "No pad change brings the figures closer to their targets."
        break
    }
    puts $report [format "ROUND %d: predicted skew %.1f, latest %.1f, port-register spread %.1f" $round {*}$figures]

    # Fill is taken out and every standing cell locked, so that the legalizer moves only the new pads.
    if {$changed_rounds == 0} {
        remove_fillers
    }
    set start_status [dict create]
    foreach inst [$block getInsts] {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    set edits {}
    foreach region $regions count $choice {
        for {} {$count > 0} {incr count -1} {
            lappend edits "$region +[add_pad $region]"
        }
        for {} {$count < 0} {incr count} {
            lappend edits "$region -[remove_pad $region]"
        }
    }
    puts $report "  [join $edits {, }]"
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $start_status [$inst getName]]
        }
    }
    check_placement -verbose
    global_connect
    dict for {name flag} $touched_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $dir/congestion_$round.rpt
    detailed_route -output_drc $dir/drc_$round.rpt -droute_end_iter 64 -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set touched_nets [dict create]
    incr changed_rounds
    extract_parasitics -for_timing -ext_model_file $rules
    read_modes
}
close $report
report_slack trunk_eco/padded

# REPAIR ON EXTRACTED WIRES
# The regions moved against each other, so setup and hold are repaired again on the new routes.
if {$changed_rounds > 0} {
    repair_on_routes -setup_margin 0 -hold_margin $::env(HOLD_MARGIN) -extract_args [list -for_timing -ext_model_file $rules] \
        -route_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
    filler_placement [env_list FILL_CELLS]
    global_connect
    extract_parasitics -for_timing -ext_model_file $rules
    read_modes
}
report_slack trunk_eco/repaired
report_clock_tree trunk_eco/repaired

# CHECKS
check_placement -verbose
set violations [count_violations $dir/drc_check.rpt]
set antennas [check_antennas -report_file $dir/antenna.rpt]
set wiring_faults [check_wiring]
set summary [open $dir/route.rpt w]
puts $summary "pads_added [llength $new_pads]"
puts $summary "rounds_changed $changed_rounds"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $wiring_faults"
close $summary

save_stage trunk_eco
