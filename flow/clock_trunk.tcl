set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set pad_cell $::env(TRUNK_PAD_BUFFER)
set step [dbu $::env(TRUNK_STEP)]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[plain_name $inst] drives no net"
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# The root mux sits behind the port, so the trunk starts at its output.
proc root_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            return [list [$iterm getInst] [output_net [$iterm getInst]]]
        }
    }
    error "port $port drives no cell"
}

# Register clock pins below a net, through buffers and inverters. A clock gate ends the search, so
# the control region counts its own clk_core registers and not those of clk_sm.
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
            if {[is_gate $inst]} {
                continue
            }
            if {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]} {
                lappend queue [output_net $inst]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set count [llength $iterms]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc add_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lappend ::trunk_nets $net
    return $net
}

# Buffers at every step on the straight way between two points; returns the net at the far end.
proc add_run {name from to input} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil(double($length) / $::step)))}]
    set net $input
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {double($index) / $count}]
        set net [add_buffer ${name}_$index [expr {round($x0 + $share * ($x1 - $x0))}] \
            [expr {round($y0 + $share * ($y1 - $y0))}] $net]
    }
    return $net
}

# REGIONS
lassign [root_net clk_core] core_mux core_root
set gates {}
set ungated {}
foreach iterm [$core_root getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
        continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
        lappend gates $inst
    } elseif {[[$inst getMaster] isSequential]} {
        lappend ungated $iterm
    }
}
if {[llength $gates] != $lanes + 1} {
    error "clk_core feeds [llength $gates] gates, not [expr {$lanes + 1}]"
}

array unset place
foreach gate $gates {
    set name [plain_name $gate]
    set region [expr {[regexp $::env(LANE_NAME_PATTERN) $name -> lane] ? "lane$lane" : "control"}]
    set place($region) [centroid [sinks_below [output_net $gate]]]
    set gate_of($region) $gate
}

# The divide gate hangs on the control gate's output.
set divider NULL
foreach iterm [[output_net $gate_of(control)] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_gate [$iterm getInst]]} {
        set divider [$iterm getInst]
    }
}
if {$divider == "NULL"} {
    error "no divide gate behind [plain_name $gate_of(control)]"
}

# GATES AND ENABLE FLOPS
# Each gate goes to its region's centroid. The enable reaches a gate through an inverter, so the
# inverter and the flop behind it are both moved beside the gate.
proc place_beside {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc place_gate {gate x y} {
    place_beside $gate $x $y
    set net [[$gate findITerm ENA] getNet]
    set offset [dbu 1.5]
    while {[set driver [driver_of $net]] != "NULL"} {
        set inst [$driver getInst]
        place_beside $inst [expr {$x + $offset}] $y
        if {[[$inst getMaster] isSequential]} {
            puts [format "%s beside %s" [plain_name $inst] [plain_name $gate]]
            break
        }
        if {![is_buffer $inst] && ![string match INV* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
        set offset [expr {$offset + [dbu 1.5]}]
    }
}

foreach region [array names gate_of] {
    lassign $place($region) x y
    place_gate $gate_of($region) $x $y
    puts [format "%s gate at %.1f %.1f" $region [um $x] [um $y]]
}
lassign $place(control) x y
place_gate $divider [expr {$x - [dbu 6.0]}] $y

# The enable flops have moved, so the ungated centroid is taken after them.
set place(ungated) [centroid $ungated]

# SIZES
# The tree builder sizes the mux and the gates only on the nets it builds, so the trunk's are sized
# here, to what it picks in the default flow.
proc resize {inst cell} {
    set master [[ord::get_db] findMaster $cell]
    if {$master == "NULL"} {
        error "no cell $cell"
    }
    $inst swapMaster $master
}
resize $core_mux AO22x2_ASAP7_75t_SL
foreach gate [concat $gates $divider] {
    resize $gate ICGx4_ASAP7_75t_SL
}

# TRUNK
# The mux goes beside the clk_core pin with a strong driver next to it, so the mux drives a short
# wire only. The trunk runs from the driver to the die centre.
set trunk_nets {}
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set mux_x [expr {max([$core xMin], [$pin_box xMin])}]
set mux_y [$core yMin]
place_beside $core_mux $mux_x $mux_y
foreach iterm [$core_root getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ([$iterm getInst] in $gates || $iterm in $ungated)} {
        $iterm disconnect
    }
}
set driver_x [expr {$mux_x + [dbu 2.0]}]
set driver_net [add_buffer trunk_0 $driver_x $mux_y $core_root]
set split [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set split_net [add_run trunk [list $driver_x $mux_y] $split $driver_net]

# SCAN CLOCK
# Placement repairs clk_scan as a data net, since functional mode stops it at both root muxes, and
# its buffers put clk_scan far behind clk_core at the core mux. They are taken out. The bus mux
# goes to the centroid of its registers, a port buffer beside the pin drives the core mux, and a run
# of trunk buffers carries clk_scan on to the bus mux.
lassign [root_net hclk] bus_mux bus_root
set scan_net [[$block findBTerm clk_scan] getNet]
set scan_loads {}
set queue [list $scan_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst eq $core_mux || $inst eq $bus_mux} {
            lappend scan_loads $iterm
        } elseif {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]} {
            lappend buffers $inst
        } else {
            error "clk_scan reaches [plain_name $inst], which is no root mux"
        }
    }
    foreach inst $buffers {
        lappend queue [output_net $inst]
        odb::dbInst_destroy $inst
    }
    if {$net ne $scan_net} {
        foreach iterm $scan_loads {
            if {[$iterm getNet] eq $net} {
                $iterm disconnect
            }
        }
        odb::dbNet_destroy $net
    }
}
if {[llength $scan_loads] != 2} {
    error "clk_scan reaches [llength $scan_loads] root mux inputs, not 2"
}
foreach iterm $scan_loads {
    $iterm disconnect
}

place_beside $bus_mux {*}[centroid [sinks_below $bus_root]]
set scan_pin [[lindex [[$block findBTerm clk_scan] getBPins] 0] getBBox]
set scan_x [expr {max([$core xMin], [$scan_pin xMin])}]
set scan_driver [add_buffer scan_trunk_0 $scan_x [$core yMin] $scan_net]
[$core_mux findITerm B1] connect $scan_driver
lassign [$bus_mux getLocation] bus_x bus_y
set bus_scan_net [add_run scan_trunk [list $scan_x [$core yMin]] [list $bus_x $bus_y] $scan_driver]
[$bus_mux findITerm B1] connect $bus_scan_net

# ROOT SELECTS
# Each mux's select inverter is an instantiated cell that repair may not resize, and placement
# leaves it near the scan_mode tree, up to 90 um from its mux (0.35 ns of slew at SS). With
# ROOT_SELECT_BESIDE it goes beside its mux, and the scan_mode tree's repair drives the long wire.
if {[info exists ::env(ROOT_SELECT_BESIDE)] && $::env(ROOT_SELECT_BESIDE)} {
    foreach mux [list $core_mux $bus_mux] {
        set moved 0
        foreach pin {A1 A2 B1 B2} {
            set net [[$mux findITerm $pin] getNet]
            if {$net eq "NULL" || [set driver [driver_of $net]] eq "NULL"} {
                continue
            }
            set inverter [$driver getInst]
            if {[string match INV* [[$inverter getMaster] getName]] && [string match *select_inv [plain_name $inverter]]} {
                lassign [$mux getLocation] x y
                place_beside $inverter [expr {$x + [dbu 3.0]}] $y
                puts "[plain_name $inverter] beside [plain_name $mux]"
                incr moved
            }
        }
        if {$moved != 1} {
            error "[plain_name $mux] has $moved select inverters, not 1"
        }
    }
}

# BRANCHES
# Lanes pair off, each pair on one buffer between its gates. The control gate, an odd lane and the
# ungated flops get a buffer of their own, so every gate is one buffer below the split.
proc connect_gate {gate net} {
    [$gate findITerm CLK] connect $net
}

set paired {}
for {set lane 0} {$lane + 1 < $lanes} {incr lane 2} {
    set next [expr {$lane + 1}]
    lassign $place(lane$lane) x0 y0
    lassign $place(lane$next) x1 y1
    set fork [add_buffer branch_$lane [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $split_net]
    connect_gate $gate_of(lane$lane) $fork
    connect_gate $gate_of(lane$next) $fork
    lappend paired lane$lane lane$next
}
foreach region [concat [lsort [array names gate_of lane*]] control] {
    if {$region in $paired} {
        continue
    }
    lassign $place($region) x y
    connect_gate $gate_of($region) [add_buffer branch_$region $x $y $split_net]
}

lassign $place(ungated) x y
set ungated_net [add_buffer branch_ungated $x $y $split_net]
set ungated_buffer [$block findInst branch_ungated]
foreach iterm $ungated {
    $iterm connect $ungated_net
}
global_connect

# TRUNK WIRES
# The trunk and its branches get double width and spacing on M6 and M7. The last branch net into
# the ungated tree keeps the default rule, because the tree builder rebuilds below it.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
    if {$net eq $ungated_net} {
        continue
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# REGIONAL TREES
# A local gate is off its clock net until the tree stands (LOCAL_GATES), and its flops get no tree.
set tree_nets [list [$ungated_net getName] [$bus_root getName]]
foreach inst [$block getInsts] {
    if {[is_gate $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend tree_nets [[output_net $inst] getName]
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list [env_list CTS_BUFFERS] \
    -max_skew $::env(CTS_MAX_SKEW)

# The tree builder puts the divide gate at a leaf of the control tree, about a regional tree late.
# It is moved to the control gate's own output, so clk_sm adds only its gate and its own tree.
set control_net [output_net $gate_of(control)]
set divider_clock [$divider findITerm CLK]
set divider_leaf [$divider_clock getNet]
$divider_clock disconnect
$divider_clock connect $control_net

# Where the tree builder gave the divide gate a leaf buffer of its own, that buffer now drives
# nothing and is removed with its net.
if {[llength [$divider_leaf getITerms]] == 1} {
    set leaf_buffer [[lindex [$divider_leaf getITerms] 0] getInst]
    if {![is_buffer $leaf_buffer]} {
        error "[plain_name $leaf_buffer] is left alone on the divide gate's old clock net"
    }
    puts "removed [plain_name $leaf_buffer], left without loads by the divide gate's move"
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $divider_leaf
}

# PADDING
# Every region is padded with delay buffers up to the latest region's mean register arrival. The
# pads go below each gate and ahead of its tree, so the gates keep the trunk's balance and clk_sm
# does not carry the control region's pads. clk_sm and hclk are padded up to the same arrival but
# never set it. In shift mode clk_scan runs through both roots, and an early hclk tree there misses
# hold against every clk_core register it feeds.
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes

proc mean_arrival {net} {
    set total 0.0
    set sinks [sinks_below $net]
    foreach iterm $sinks {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $sinks]}]
    if {![string is double -strict $mean] || abs($mean) == Inf} {
        error "no clock arrival below [$net getName]"
    }
    return $mean
}

# GATE PADDING
# The lanes pair off by position, so the pairs' forks sit symmetric about the split. A gate with no
# partner that lies near the split, such as the control gate at an even lane count, takes the trunk's
# clock early. If it is more than half a pad ahead of the latest gate, its branch buffer moves beside
# the nearest fork, so that its clock runs the pairs' trunk wire and back. The divide gate behind
# the control gate moves with it.
proc gate_arrival {gate} {
    return [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
}
foreach region [array names gate_of] {
    set gate_before($region) [gate_arrival $gate_of($region)]
}
set gate_target [tcl::mathfunc::max {*}[lmap region [array names gate_of] {set gate_before($region)}]]
set moved_branches {}
foreach region [lsort [array names gate_of]] {
    if {$region in $paired || $gate_target - $gate_before($region) <= $::env(TRUNK_PAD_DELAY) / 2.0} {
        continue
    }
    set branch [$block findInst branch_$region]
    lassign [$branch getLocation] x y
    set nearest {}
    foreach fork [lmap lane [lsearch -all -inline -glob $paired lane*] {string range $lane 4 end}] {
        set fork_inst [$block findInst branch_$fork]
        if {$fork_inst == "NULL"} {
            continue
        }
        lassign [$fork_inst getLocation] fork_x fork_y
        set distance [expr {abs($fork_x - $x) + abs($fork_y - $y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $fork_x $fork_y]
        }
    }
    lassign $nearest distance fork_x fork_y
    $branch setLocation [expr {$fork_x + [dbu 2.0]}] $fork_y
    lappend moved_branches $region
    puts [format "%s branch moved %.1f um to beside its nearest fork" $region [um $distance]]
}
if {[llength $moved_branches]} {
    estimate_parasitics -placement
}

# Pins that a region's pads drive, and the net whose registers give its arrival.
array set padded_gate [array get gate_of]
set padded_gate(divided) $divider
foreach region [array names padded_gate] {
    set sink_net($region) [output_net $padded_gate($region)]
    set pad_pins($region) {}
    foreach iterm [$sink_net($region) getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] ne [$divider getName]} {
            lappend pad_pins($region) $iterm
        }
    }
}
set pad_pins(ungated) [list [$ungated_buffer findITerm A]]
set sink_net(ungated) $ungated_net
set pad_pins(bus) [lmap iterm [$bus_root getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set iterm
}]
set sink_net(bus) $bus_root

# A pad goes in next to the region's pins, and the newest pad is the first to come out.
set pad_master [[ord::get_db] findMaster $pad_cell]
set pad_index 0
proc add_pad {region} {
    set block [ord::get_db_block]
    set pins $::pad_pins($region)
    set input [[lindex $pins 0] getNet]
    set name pad_${region}_[incr ::pad_index]
    set pad [odb::dbInst_create $block $::pad_master $name]
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    [$pad findITerm A] connect $input
    [$pad findITerm Y] connect $net
}

proc remove_pad {region} {
    set net [[lindex $::pad_pins($region) 0] getNet]
    set pad [[driver_of $net] getInst]
    if {![string match pad_* [$pad getName]]} {
        error "[plain_name $pad] ahead of $region is no pad"
    }
    set input [[$pad findITerm A] getNet]
    foreach iterm $::pad_pins($region) {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
}

set regions [concat [lsort [array names gate_of]] ungated divided bus]
set core_regions [concat [lsort [array names gate_of]] ungated]
foreach region $regions {
    set pads($region) 0
    set pad_delay($region) $::env(TRUNK_PAD_DELAY)
}
file mkdir $build_dir/cts
set padding [open $build_dir/cts/trunk.rpt w]
puts $padding [format "%-24s %9s" "trunk pin" late_ps]
foreach inst [lsort -dictionary [lmap cell [get_cells {trunk_* branch_*}] {get_full_name $cell}]] {
    puts $padding [format "%-24s %9.1f" $inst/Y [get_property [get_pins $inst/Y] arrival_max_rise]]
}
puts $padding ""
puts $padding [format "%-8s %9s %9s %s" gate before_ps after_ps branch]
foreach region [lsort [array names gate_of]] {
    puts $padding [format "%-8s %9.1f %9.1f %s" $region $gate_before($region) [gate_arrival $gate_of($region)] \
        [expr {$region in $moved_branches ? "moved beside the nearest fork" : "as built"}]]
}
puts $padding ""
puts $padding [format "%-5s %-8s %9s %9s %5s %9s" round region mean_ps target_ps pads pad_ps]
set rounds 4
for {set round 0} {$round <= $rounds} {incr round} {
    foreach region $regions {
        set arrival($region) [mean_arrival $sink_net($region)]
        if {$round > 0 && $pads($region) != $last_pads($region)} {
            set measured [expr {($arrival($region) - $last_arrival($region)) / ($pads($region) - $last_pads($region))}]
            if {$measured > 5.0} {
                set pad_delay($region) $measured
            }
        }
        set last_arrival($region) $arrival($region)
        set last_pads($region) $pads($region)
    }
    if {$round == 0} {
        set target [tcl::mathfunc::max {*}[lmap region $core_regions {set arrival($region)}]]
    }

    foreach region $regions {
        puts $padding [format "%-5d %-8s %9.1f %9.1f %5d %9.1f" $round $region $arrival($region) $target \
            $pads($region) $pad_delay($region)]
    }
    if {$round == $rounds} {
        break
    }

    # A region within half a pad of the target is left as it is.
    set changed 0
    foreach region $regions {
        set shortfall [expr {$target - $arrival($region)}]
        if {abs($shortfall) <= $pad_delay($region) / 2} {
            continue
        }
        set count [expr {int(round($shortfall / $pad_delay($region)))}]
        for {} {$count > 0} {incr count -1} {
            add_pad $region
            incr pads($region)
            incr changed
        }
        for {} {$count < 0 && $pads($region) > 0} {incr count} {
            remove_pad $region
            incr pads($region) -1
            incr changed
        }
    }
    if {!$changed} {
        break
    }

    estimate_parasitics -placement
}
close $padding
set_dont_touch [get_cells -quiet {trunk_* branch_* pad_* scan_trunk_*}]

# NO REGISTER ON THE TRUNK
# A register on a trunk or branch net would be clocked about 170 ps before the leaves.
foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "INPUT" && ([$master isSequential] || [$master isBlock]) && ![is_gate [$iterm getInst]]} {
            error "[plain_name [$iterm getInst]] hangs on the trunk net [$net getName]"
        }
    }
}
puts "no register or macro on [llength $trunk_nets] trunk and branch nets"

# FORWARDED CLOCK DELAY
# The trunk brings clk_sm within a few ps of the clk_core registers, so rail_clk, which shift mode
# times from their mean arrival, leads that mean by about 10 ps less than with the tree builder's
# tree. A second delay buffer ahead of the port gives back the hold margin at FF.
set rail_net [[$block findBTerm rail_clk] getNet]
insert_buffer -net [$rail_net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name rail_clk_trunk_delay \
    -net_name rail_clk_trunk_delayed
