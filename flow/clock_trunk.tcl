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

# Register clock pins below a net, through buffers and clock gates.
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
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst] || [string match INV* $master] || [string match ICG* $master]} {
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
    if {[string match ICG* [[$inst getMaster] getName]]} {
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
set place(ungated) [centroid $ungated]

# GATES AND ENABLE FLOPS
# Each gate goes to its region's centroid, and the flop that drives its enable directly beside it.
foreach region [array names gate_of] {
    set gate $gate_of($region)
    lassign $place($region) x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set enable [driver_of [[$gate findITerm ENA] getNet]]
    if {$enable != "NULL" && [[[$enable getInst] getMaster] isSequential]} {
        [$enable getInst] setLocation [expr {$x + [dbu 2.0]}] $y
    }
    puts [format "%s gate at %.1f %.1f" $region [um $x] [um $y]]
}

# TRUNK
# The mux goes beside the clk_core pin, and the trunk runs from it to the split at mid height on the
# control spine, where the gates of the lanes and of the control region are nearest on average.
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set mux_x [expr {max([$core xMin], [$pin_box xMin])}]
set mux_y [$core yMin]
$core_mux setLocation $mux_x $mux_y
set split [list [lindex $place(control) 0] [expr {([$die yMin] + [$die yMax]) / 2}]]

foreach iterm [$core_root getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ([$iterm getInst] in $gates || $iterm in $ungated)} {
        $iterm disconnect
    }
}
set split_net [add_run trunk [list $mux_x $mux_y] $split $core_root]

# BRANCHES
# Lanes pair off south and north of the split, each pair on one buffer between its gates. The control
# gate, an odd lane and the ungated flops get a buffer of their own, so every gate is two buffers
# below the split.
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
foreach iterm $ungated {
    $iterm connect $ungated_net
}
global_connect

# REGIONAL TREES
lassign [root_net hclk] bus_mux bus_root
set tree_nets [list [$ungated_net getName] [$bus_root getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[output_net $inst] getName]
    }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list [env_list CTS_BUFFERS] \
    -max_skew $::env(CTS_MAX_SKEW)
set_dont_touch [get_cells {trunk_* branch_*}]

# PADDING
# Each branch gets a chain of delay buffers ahead of its gate, as many as bring its mean register
# arrival to the latest region's. The ungated flops are padded to the same arrival.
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
    return [expr {$total / [llength $sinks]}]
}

proc region_net {region} {
    if {$region eq "ungated"} {
        return $::ungated_net
    }
    return [output_net $::gate_of($region)]
}

proc load_pins {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}

set pad_delay $::env(TRUNK_PAD_DELAY)
set regions [concat [lsort [array names gate_of]] ungated]
file mkdir $build_dir/cts
set padding [open $build_dir/cts/trunk.rpt w]
puts $padding [format "%-5s %-8s %10s %5s" round region mean_ps pads]
for {set round 0} {$round < 3} {incr round} {
    set arrivals [dict create]
    foreach region $regions {
        dict set arrivals $region [mean_arrival [region_net $region]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set padded 0
    dict for {region arrival} $arrivals {
        set count [expr {int(round(($latest - $arrival) / $pad_delay))}]
        puts $padding [format "%-5d %-8s %10.1f %5d" $round $region $arrival $count]
        for {set index 0} {$index < $count} {incr index} {
            if {$region eq "ungated"} {
                set pins [load_pins $ungated_net]
            } else {
                set pins [list "[$gate_of($region) getName]/CLK"]
            }
            insert_buffer -load_pins $pins -buffer_cell $pad_cell -buffer_name pad_${region}_$round \
                -net_name pad_${region}_$round
            incr padded
        }
    }
    if {!$padded} {
        break
    }
    estimate_parasitics -placement
}
close $padding
set_dont_touch [get_cells pad_*]
