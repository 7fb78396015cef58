source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/clock_report.tcl

load_scenes place
set_dont_use [env_list LAYOUT_DONT_USE]
set block [ord::get_db_block]

# The platform's clock wire values are far above those of M5, where the tree is routed.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# PORT BUFFERS
hold_case_port_trees 0
buffer_ports -inputs -outputs

# SCAN ENABLE TREE
# With CASE_PORT_TREES the trees of those ports are repaired again behind their new port buffers
# and then kept from timing repair (flow/setup.tcl).
set enable_net [[$block findBTerm scan_en] getNet]
if {[info exists ::env(CASE_PORT_TREES)] && [env_list CASE_PORT_TREES] ne ""} {
    repair_case_port_trees 10
} elseif {[llength [$enable_net getITerms]] > $::env(SCAN_ENABLE_MAX_FANOUT)} {
    repair_case_port_nets
}
hold_case_port_trees

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own that arrives well before the flops, so their
# clock pins are taken off the nets here and hung on the register tree once it stands.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
            set net [$iterm getNet]
            # Climb through the buffers that placement put on the pin's net, up to the clock net itself.
            while {[set driver [driver_of $net]] != "NULL" && [is_buffer [$driver getInst]]} {
                set net [[[$driver getInst] findITerm A] getNet]
            }
            lappend macro_clocks [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "took [llength $macro_clocks] macro clock pins off the clock nets"

# Nets that drive flop clock pins below a root net, found through the tree's buffers.
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst] || [regexp {^INV} [[$inst getMaster] getName]]} {
                set out [$inst findITerm Y]
                if {$out != "NULL" && [$out getNet] != "NULL"} {
                    lappend queue [$out getNet]
                }
            } elseif {[[$inst getMaster] isSequential]} {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# LOCAL GATES
# Left to the tree builder, a lane's local gate hangs on a leaf like a flop, with a tree of its own
# below it, and on the 2.1 netlist its flops came up to 147 ps after the lane's latest at SS. With
# LOCAL_GATES each local gate is taken off its clock net here, so the builder sees neither the gate
# nor its flops, and once the tree stands it hangs on a net above the lane's leaf buffers near its
# flops, as one more leaf driver there, sized so that its flops arrive with the lane's other leaves
# (flow/local_gates.tcl).
set local_gates_on [expr {[info exists ::env(LOCAL_GATES)] && [env_list LOCAL_GATES] ne ""}]
if {$local_gates_on} {
    source [file dirname [info script]]/local_gates.tcl
    take_off_local_gates
}

# TREE
# The scripted trunk is an option: it places the clk_core trunk and builds only the regional trees.
if {$::env(CLOCK_TRUNK)} {
    source [file dirname [info script]]/clock_trunk.tcl
} else {
    clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list [env_list CTS_BUFFERS] \
        -max_skew $::env(CTS_MAX_SKEW)
}

# HANG MACROS ON THE TREE
# A macro clock pin loads as much as a whole leaf cluster, so each macro gets a strong buffer of its
# own, fed from the net above the nearest leaf buffer, which keeps it at leaf latency. A column puts
# the four macros of a lane side by side, so each net above a leaf takes one macro buffer at most.
set macro_roots [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    dict lappend macro_roots [list [$iterm getInst] $root_name] $iterm
}
set macro_buffer [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]

# Leaf buffers that may feed a macro, each with its distance to the macro's clock pin. With
# MACRO_FEED = driver the distance is taken from the driver of the net above the leaf, since that
# net can span the lane and its far end then arrives tens of ps late; the released levels measure
# from the leaf itself.
proc feed_candidates {root x y} {
    set candidates {}
    foreach net [leaf_nets $root] {
        set driver [driver_of $net]
        if {$driver == "NULL" || ![is_buffer [$driver getInst]]} {
            continue
        }
        set probe [$driver getInst]
        if {$::env(MACRO_FEED) eq "driver"} {
            set above [driver_of [[$probe findITerm A] getNet]]
            if {$above == "NULL"} {
                continue
            }
            set probe [$above getInst]
        }
        lassign [$probe getLocation] probe_x probe_y
        lappend candidates [list [expr {abs($probe_x - $x) + abs($probe_y - $y)}] [$driver getInst]]
    }
    return $candidates
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# With MACRO_FEED = driver the feeds are dealt out over all macros at once, the shortest pair
# first, so that an early macro cannot take the feed that a later one lies next to.
set dealt [dict create]
if {$::env(MACRO_FEED) eq "driver"} {
    set pairs {}
    dict for {key iterms} $macro_roots {
        set root [$block findNet [lindex $key 1]]
        if {$root == "NULL"} {
            error "clock net [lindex $key 1] is gone after the tree"
        }
        foreach candidate [feed_candidates $root {*}[pin_center [lindex $iterms 0]]] {
            lappend pairs [list [lindex $candidate 0] $key [lindex $candidate 1]]
        }
    }
    set dealt_nets {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance key leaf
        set feed [[[$leaf findITerm A] getNet] getName]
        if {[dict exists $dealt $key] || $feed in $dealt_nets} {
            continue
        }
        dict set dealt $key $leaf
        lappend dealt_nets $feed
    }
}

set fed_nets {}
set index 0
dict for {key iterms} $macro_roots {
    lassign $key macro root_name
    set root [$block findNet $root_name]
    if {$root == "NULL"} {
        error "clock net $root_name is gone after the tree"
    }
    lassign [pin_center [lindex $iterms 0]] x y
    set candidates [feed_candidates $root $x $y]
    set nearest NULL
    if {[dict exists $dealt $key]} {
        set nearest [dict get $dealt $key]
    } elseif {$::env(MACRO_FEED) ne "driver"} {
        foreach candidate [lsort -integer -index 0 $candidates] {
            set feed [[[lindex $candidate 1] findITerm A] getNet]
            if {[$feed getName] ni $fed_nets} {
                set nearest [lindex $candidate 1]
                break
            }
        }
    }
    # A lane tree with fewer nets above its leaves than the lane has macros feeds the rest from the
    # net of the nearest leaf, which then drives two macro buffers.
    if {$nearest == "NULL" && [llength $candidates]} {
        set nearest [lindex [lsort -integer -index 0 $candidates] 0 1]
        puts "[plain_name $macro] shares the feed of [plain_name $nearest], since every feed of $root_name has a macro"
    }
    if {$nearest == "NULL"} {
        error "no leaf of $root_name for [plain_name $macro]"
    }
    set feed [[$nearest findITerm A] getNet]
    lappend fed_nets [$feed getName]

    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    puts [format "%s on clkbuf_macro_%d beside %s" [plain_name $macro] $index [plain_name $nearest]]
    incr index
}
global_connect

# The local gates hang after the macros, since a gate on a net above the leaves would make that net
# look like a leaf to the macros' search.
if {$local_gates_on} {
    hang_local_gates $build_dir/cts/local_gates.rpt
}

# FORWARDED CLOCK
# In shift, rail_clk is timed as a plain output from the mean register arrival, and the tree brings it
# to the port a few ps before that. One buffer ahead of the port delays it, which the repairs cannot do.
set rail_net [[$block findBTerm rail_clk] getNet]
insert_buffer -net [$rail_net getName] -buffer_cell $::env(RAIL_CLK_DELAY_CELL) -buffer_name rail_clk_delay \
    -net_name rail_clk_delayed

# TIMING WITH THE TREE
# The constraints are read again, so the port budgets follow the mean register arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes
report_slack cts/before_timing_repair

hold_case_port_trees
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slack cts
report_clock_tree cts
save_stage cts
