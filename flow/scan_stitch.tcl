source [file dirname [info script]]/setup.tcl

load_stage global_place
set block [ord::get_db_block]

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows a clock or enable pin back through buffers and inverters. Returns the first clock gate on the way
# (or none) and the cell or port at which the clock enters the block. A local gate behind a lane gate
# stays inside the lane's group, so a lane gate further back takes its place.
proc clock_source {iterm} {
    set gate none
    set net [$iterm getNet]
    while {$net != "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $gate port:[plain_name $bterm]]
            }
        }
        set driver [output_iterm $net]
        if {$driver == "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    set net [$candidate getNet]
                }
            }
        } elseif {[string match ICG* $master]} {
            if {$gate eq "none" || [regexp $::env(LANE_NAME_PATTERN) [plain_name $inst]]} {
                set gate [plain_name $inst]
            }
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list $gate [plain_name $inst]]
        }
    }
    return [list $gate undriven]
}

proc region_of {name} {
    if {[regexp $::env(LANE_NAME_PATTERN) $name -> lane]} {
        return lane$lane
    }
    foreach pattern [env_list BUS_REGION_PATTERN] {
        if {[string match $pattern $name]} {
            return bus
        }
    }
    return control
}

# GROUPS
# A group is one region behind one gate, or behind the ungated root, so no chain made from it
# crosses a region, a clock or a gate.
array unset group_flops
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [plain_name $inst]
    lassign [clock_source [$inst findITerm CLK]] gate root
    set key [list [region_of $name] $gate $root]
    lappend group_flops($key) $inst
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] != "NULL"} {
    incr chain_count
}

# Lane groups take SCAN_CHAINS_PER_LANE chains each, every other group one.
# Lanes come first, then the control region, then the bus.
proc region_rank {key} {
    set region [lindex $key 0]
    if {[regexp {^lane([0-9]+)$} $region -> lane]} {
        return [format "0%03d %s" $lane $key]
    }
    return [format "%s %s" [expr {$region eq "bus" ? 2 : 1}] $key]
}

set plan {}
foreach key [lsort -command {apply {{a b} {string compare [region_rank $a] [region_rank $b]}}} [array names group_flops]] {
    set region [lindex $key 0]
    set share [expr {[string match lane* $region] ? $::env(SCAN_CHAINS_PER_LANE) : 1}]
    lappend plan [list $key $share]
}
set planned 0
foreach entry $plan {
    incr planned [lindex $entry 1]
}
if {$planned != $chain_count} {
    foreach key [lsort [array names group_flops]] {
        puts "group $key: [llength $group_flops($key)] flops"
    }
    error "the groups need $planned chains, the block has $chain_count scan ports"
}

# ORDER
# Serpentine through bands of a few rows, so each link is short: band by band from the south, east in
# even bands and west in odd ones. The released levels keep their own order, by signed x with the band
# breaking ties only, so that they rebuild with their hashes.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([um $y] / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    if {$::env(SCAN_ORDER) eq "serpentine"} {
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    } else {
        set ordered [lsort -integer -index 1 [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]]
    }
    return [lmap item $ordered {lindex $item 2}]
}

proc by_x {insts} {
    set keyed [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]
    return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

set chains {}
foreach entry $plan {
    lassign $entry key share
    set flops [by_x $group_flops($key)]
    set size [expr {int(ceil(double([llength $flops]) / $share))}]
    for {set part 0} {$part < $share} {incr part} {
        set slice [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        lappend chains [list $key [serpentine $slice $::env(SCAN_BAND)]]
    }
}

# STITCH
proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

file mkdir $build_dir/scan_stitch
set report [open $build_dir/scan_stitch/chains.rpt w]
puts $report [format "%-5s %-8s %-8s %-34s %-26s %6s  %s" chain region clock gate root length "first / last"]
set index 0
foreach chain $chains {
    lassign $chain key flops
    lassign $key region gate root
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set net [$scan_in getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set clocks {}
    foreach flop $flops {
        set clock [lmap object [get_property [get_pins [$flop getName]/CLK] clocks] {get_name $object}]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        [$flop findITerm SI] connect $net
        if {[lindex [clock_source [$flop findITerm SE]] 1] ne "port:scan_en"} {
            error "[plain_name $flop] has no scan enable"
        }
        set net [net_of [$flop findITerm QN]]
    }

    # The RTL ties each chain output low; the tie cell goes once its port is taken away.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net != "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [output_iterm $tie_net]
        if {$tie != "NULL"} {
            odb::dbInst_destroy [$tie getInst]
        }
        odb::dbNet_destroy $tie_net
    }
    $scan_out connect $net

    if {[llength $clocks] != 1} {
        error "chain $index has the clocks $clocks"
    }
    puts $report [format "%-5d %-8s %-8s %-34s %-26s %6d  %s / %s" $index $region [lindex $clocks 0] $gate $root [llength $flops] \
        [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
    incr index
}
close $report

save_stage scan_stitch
