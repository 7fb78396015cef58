# Moves u_regfile.table_addr_valid onto a spare scan flop of the spine and links it into the bus
# chain. Only metal and vias change: the old flop stays in place as a spare.
set flag_name {u_regfile.table_addr_valid$_SDFFE_PP0P_}
set flag [find_inst $flag_name]
set paths_dir $dir/paths
file mkdir $paths_dir

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc pin_name {inst pin} {
    return "[plain_name $inst]/$pin"
}

# BUS CHAIN
# The stitch stage's chain report names the bus chain. Its links are followed from scan_in through
# each SI pin and any buffer or inverter in between.
set chain_report $build_dir/scan_stitch/chains.rpt
set handle [open $chain_report]
set chain_lines [split [string trimright [read $handle]] \n]
close $handle
set bus_chain ""
foreach line [lrange $chain_lines 1 end] {
    if {[lindex $line 1] eq "bus"} {
        set bus_chain [lindex $line 0]
    }
}
if {$bus_chain eq ""} {
    error "no bus chain in $chain_report"
}

proc chain_flops {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[llength $flops] <= 100000} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
                break
            }
        }
        if {$next eq ""} {
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set net [[find_iterm [$iterm getInst] Y] getNet]
                    set next pass
                    break
                }
            }
            if {$next eq ""} {
                if {[llength [$net getBTerms]] == 0} {
                    error "chain $index stops at net [$net getName]"
                }
                return $flops
            }
            continue
        }
        lappend flops [$next getInst]
        set net [[find_iterm [$next getInst] QN] getNet]
    }
    error "chain $index does not end"
}
set bus_flops [chain_flops $bus_chain]

# SPARE FLOP
# Free spare flops of the spine, the region that the ECO stage's spare report gives, are scored by
# their distance to the flag's driver and loads plus the distance to the nearest bus chain flop.
set spare_report $build_dir/eco/layout/spares.rpt
set handle [open $spare_report]
set spine [regexp -inline -line {^region spine .*$} [read $handle]]
close $handle
if {![regexp {x +([0-9.]+)- *([0-9.]+) y +([0-9.]+)- *([0-9.]+)} $spine -> low_x high_x low_y high_y]} {
    error "no spine region in $spare_report"
}

set flag_pins {}
foreach pin {D QN} {
    foreach iterm [[[find_iterm $flag $pin] getNet] getITerms] {
        if {[$iterm getInst] ne $flag} {
            lappend flag_pins [centre [$iterm getInst]]
        }
    }
}
set flag_centre [list [expr {round([tcl::mathop::+ {*}[lmap point $flag_pins {lindex $point 0}]] / double([llength $flag_pins]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $flag_pins {lindex $point 1}]] / double([llength $flag_pins]))}]]

set best ""
foreach inst [$block getInsts] {
    if {![string match spare_spine_flop_* [$inst getName]]} {
        continue
    }
    lassign [centre $inst] x y
    if {$x < [dbu $low_x] || $x >= [dbu $high_x] || $y < [dbu $low_y] || $y >= [dbu $high_y]} {
        continue
    }
    set clock_driver [[find_iterm $inst CLK] getNet]
    if {![string match TIELO* [[[[$clock_driver getFirstOutput] getInst] getMaster] getName]]} {
        continue
    }
    set nearest_link [tcl::mathfunc::min {*}[lmap flop $bus_flops {distance [centre $inst] [centre $flop]}]]
    set score [expr {[distance [centre $inst] $flag_centre] + $nearest_link}]
    if {$best eq "" || $score < $best_score} {
        lassign [list $inst $score] best best_score
    }
}
if {$best eq ""} {
    error "no free spare flop in the spine"
}
set spare $best

# The new flop takes over the scan input of the nearest chain flop, which then shifts from it.
set after ""
foreach flop $bus_flops {
    set gap [distance [centre $spare] [centre $flop]]
    if {$after eq "" || $gap < $after_gap} {
        lassign [list $flop $gap] after after_gap
    }
}
set position [lsearch -exact $bus_flops $after]

# TIMING BEFORE
proc report_pins {file pins} {
    set report [open $file w]
    foreach pin $pins {
        foreach {scene check} {func_ss max func_ff min shift_ss max shift_ff min} {
            foreach path [find_timing_paths -through [get_pins $pin] -scenes $scene -path_delay $check] {
                puts $report [format "%-52s %-9s %-5s %8.1f %s -> %s" $pin $scene \
                    [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
    close $report
}
report_pins $paths_dir/before.rpt [list [pin_name $flag D] [pin_name $flag QN] [pin_name $after SI]]

# REWIRING
# The flag's own hclk leaf is driven from the band's east channel, about 73 um from the spine, where
# it made the new flop 27 ps late and took the clk_scan skew to 56.9 ps. The flop is clocked from
# the leaf of the chain flop that it joins instead.
set tie_low [[find_iterm $spare D] getNet]
set flag_clock [[find_iterm $flag CLK] getNet]
set chain_net [[find_iterm $after SI] getNet]
eco_connect [plain_name $spare] D instance [list $flag_name D]
eco_connect [plain_name $spare] CLK instance [list [plain_name $after] CLK]
eco_connect [plain_name $spare] SE instance [list [plain_name $after] SE]
eco_connect [plain_name $spare] SI instance [list [plain_name $after] SI]
eco_connect [plain_name $spare] QN instance [list $flag_name QN]
eco_disconnect $flag_name QN
eco_connect [plain_name $after] SI instance [list [plain_name $spare] QN]

# The old flop is kept as a spare: its inputs go to the nearest existing tie-low net.
set tie ""
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set gap [distance [centre $inst] [centre $flag]]
        if {$tie eq "" || $gap < $tie_gap} {
            lassign [list $inst $gap] tie tie_gap
        }
    }
}
eco_connect $flag_name D instance [list [plain_name $tie] L]
eco_connect $flag_name CLK instance [list [plain_name $tie] L]
set handle [open $paths_dir/pins.txt w]
puts $handle [join [list [pin_name $spare D] [pin_name $spare QN] [pin_name $spare SI] [pin_name $after SI]] \n]
close $handle

# CHAIN REPORT
# The bus chain is one flop longer. Its first flop changes only if the new flop heads it.
set bus_names [lmap flop $bus_flops {plain_name $flop}]
set bus_names [linsert $bus_names $position [plain_name $spare]]
set handle [open $dir/chains.rpt w]
puts $handle [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
    if {[lindex $line 0] eq $bus_chain} {
        regsub {^(\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+)\d+(\s+)\S+ / \S+$} $line \
            "\\1[llength $bus_names]\\2[lindex $bus_names 0] / [lindex $bus_names end]" line
    }
    puts $handle $line
}
close $handle

# SPARE LIST
# Every spare cell after the change, with the flop now in use and the old flag flop that joins them.
set handle [open $dir/spare_cells.rpt w]
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [plain_name $inst]
    if {$inst eq $spare} {
        puts $handle "$name [[$inst getMaster] getName] used $flag_name"
    } elseif {$inst eq $flag} {
        puts $handle "$name [[$inst getMaster] getName] free retired"
    } elseif {[string match spare_* $name]} {
        puts $handle "$name [[$inst getMaster] getName] free"
    }
}
close $handle

set handle [open $dir/flag_scan.rpt w]
puts $handle "flag $flag_name at [lmap value [centre $flag] {um $value}], driver and loads centred at [lmap value $flag_centre {um $value}]"
puts $handle "spare [plain_name $spare] at [lmap value [centre $spare] {um $value}], score [um $best_score] um, tie net [$tie_low getName]"
puts $handle "bus chain $bus_chain: [llength $bus_flops] flops, new flop at position $position ahead of [plain_name $after]\
    ([um $after_gap] um), scan input net [$chain_net getName]"
puts $handle "old flop inputs tied to [plain_name $tie] ([um $tie_gap] um)"
puts $handle "clock net [[[find_iterm $spare CLK] getNet] getName], was [$flag_clock getName] for the old flop"
close $handle
