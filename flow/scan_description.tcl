source [file dirname [info script]]/setup.tcl

set layout_db $::env(SCAN_LAYOUT)
set layout_def $::env(SCAN_DEF)
set def_hash $::env(SCAN_DEF_SHA)
set out_file $::env(SCAN_OUT)
if {![regexp {^[0-9a-f]{12}$} $def_hash]} {
    error "SCAN_DEF_SHA '$def_hash' is not the first 12 hex digits of a sha256"
}

set libraries [env_list LIB_FILES]
foreach lib $libraries {
    read_liberty $lib
}
read_db $layout_db
set block [ord::get_db_block]

# MODES
# The shift clock, its edge and the functional domain are taken from the timer with each mode's
# constraints, because only the case values on scan_mode decide which clock the root muxes pass.
# The clocks stay ideal, since delays change neither the clock nor the edge that reaches a flop.
set_mode shift
define_scene shift -mode shift -liberty $libraries
set_mode func
define_scene func -mode func -liberty $libraries
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc link_cell {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc inverting {master} {
    return [regexp {^(INV|CKINV)} $master]
}

proc checked {name} {
    if {$name eq "" || [regexp {\s} $name]} {
        error "the name '$name' is empty or holds whitespace"
    }
    return $name
}

# Port or cell behind a pin's buffers and inverters, and the inversions on the way
array set traced {}
proc trace_back {iterm} {
    set start [$iterm getNet]
    if {$start == "NULL"} {
        return {open {} 0}
    }
    if {[info exists ::traced($start)]} {
        return $::traced($start)
    }
    set inversions 0
    set net $start
    set result [list open {} 0]
    while {$net != "NULL"} {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [plain_name $bterm]
            }
        }
        if {$port ne ""} {
            set result [list port $port $inversions]
            break
        }
        set driver [output_iterm $net]
        if {$driver == "NULL"} {
            set result [list open {} $inversions]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![link_cell $master]} {
            set result [list cell $inst $inversions]
            break
        }
        incr inversions [inverting $master]
        set net [[$inst findITerm A] getNet]
    }
    set ::traced($start) $result
    return $result
}

# Scan inputs and chain outputs that a net reaches through buffers and inverters, each with the
# cells on the way. A QN also feeds functional logic, and those branches are dropped.
proc scan_ends {net} {
    set ends {}
    set pending [list [list $net {}]]
    array set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending end] net cells
        set pending [lrange $pending 0 end-1]
        if {[info exists seen($net)]} {
            continue
        }
        set seen($net) 1
        foreach bterm [$net getBTerms] {
            set port [plain_name $bterm]
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} $port]} {
                lappend ends [list port $port $cells]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend ends [list flop $inst $cells]
            } elseif {$pin eq "A" && [link_cell [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next != "NULL"} {
                    lappend pending [list $next [concat $cells [list $inst]]]
                }
            }
        }
    }
    return $ends
}

# CHAIN PORTS
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] != "NULL"} {
    incr chain_count
}
set ports_in 0
set ports_out 0
foreach bterm [$block getBTerms] {
    incr ports_in [regexp {^scan_in\[[0-9]+\]$} [plain_name $bterm]]
    incr ports_out [regexp {^scan_out\[[0-9]+\]$} [plain_name $bterm]]
}
if {$chain_count == 0 || $ports_in != $chain_count || $ports_out != $chain_count} {
    error "scan_in\[0\] to scan_in\[[expr {$chain_count - 1}]\] in a row, but $ports_in scan_in and $ports_out scan_out ports"
}

# TRACE
# Element: position, kind, instance, master and the inversions from scan_in up to it. A flop's
# count is that of its stored state, before its own QN inverts.
array set chain_of {}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous "scan_in\[$index\]"
    set parity 0
    set flops {}
    set elements {}
    while 1 {
        if {$net == "NULL"} {
            error "chain $index is open after $previous"
        }
        set ends [scan_ends $net]
        if {[llength $ends] == 0} {
            error "chain $index breaks after $previous"
        }
        if {[llength $ends] > 1} {
            set names [lmap end $ends {
                expr {[lindex $end 0] eq "port" ? [lindex $end 1] : [plain_name [lindex $end 1]]}
            }]
            error "chain $index forks after $previous into [join $names {, }]"
        }
        lassign [lindex $ends 0] kind object cells
        foreach cell $cells {
            set master [[$cell getMaster] getName]
            set parity [expr {$parity ^ [inverting $master]}]
            set cell_kind [expr {[inverting $master] ? "inverter" : "buffer"}]
            lappend elements [list - $cell_kind [checked [plain_name $cell]] [checked $master] $parity]
        }
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$index\]"} {
                error "chain $index ends on $object after $previous"
            }
            break
        }
        set name [checked [plain_name $object]]
        if {[info exists chain_of($name)]} {
            error "chain $index loops back to $name, flop of chain $chain_of($name)"
        }
        set chain_of($name) $index
        lappend flops $object
        lappend elements [list [llength $flops] flop $name [checked [[$object getMaster] getName]] $parity]
        set output [$object findITerm QN]
        if {$output == "NULL"} {
            error "$name has no QN output"
        }
        set parity [expr {$parity ^ 1}]
        set net [$output getNet]
        set previous $name
    }
    lappend chains [list $index $flops $elements $parity]
}

# SHIFT CLOCK
set_mode shift
set shift_clock {}
foreach clock [all_clocks] {
    foreach edge {rise fall} {
        foreach cell [all_registers -${edge}_clock $clock -edge_triggered -cells] {
            dict lappend shift_clock [get_full_name $cell] "[get_name $clock] $edge"
        }
    }
}

set mode_ports {}
foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        lappend mode_ports "[get_full_name $port] $value"
    }
}
if {[llength $mode_ports] != 1} {
    error "the shift constraints hold [llength $mode_ports] ports at a constant: $mode_ports"
}

# FUNCTIONAL DOMAIN
# The master clock passes the divide gate beside the clock generated there, so a flop behind it sees
# both and takes the generated one.
set_mode func
set domains {}
set generated_domain {}
foreach clock [all_clocks] {
    set generated [get_property $clock is_generated]
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set name [get_full_name $cell]
        if {$generated && ![dict exists $generated_domain $name]} {
            dict set generated_domain $name 1
            dict unset domains $name
        }
        if {$generated || ![dict exists $generated_domain $name]} {
            dict set domains $name [get_name $clock] 1
        }
    }
}

# CHAIN CLOCKS
# SDFH flops shift while SE is high, so the enable level is 1 behind an even number of inverters.
set enables {}
set chain_lines {}
foreach chain $chains {
    lassign $chain index flops elements parity
    set clocks {}
    set chain_domains {}
    set gates {}
    foreach flop $flops {
        set name [plain_name $flop]
        set shift [expr {[dict exists $shift_clock $name] ? [dict get $shift_clock $name] : {}}]
        if {[llength $shift] != 1} {
            error "$name shifts on [llength $shift] clocks or edges: $shift"
        }
        set shift [lindex $shift 0]
        if {$shift ni $clocks} {
            lappend clocks $shift
        }
        if {![dict exists $domains $name]} {
            error "$name takes no functional clock"
        }
        foreach domain [dict keys [dict get $domains $name]] {
            if {$domain ni $chain_domains} {
                lappend chain_domains $domain
            }
        }
        # A local gate stays inside its lane's chains, so the lane gate behind it is named.
        lassign [trace_back [$flop findITerm CLK]] kind driver
        set gate none
        while {$kind eq "cell" && [string match ICG* [[$driver getMaster] getName]]} {
            if {$gate eq "none" || [regexp $::env(LANE_NAME_PATTERN) [plain_name $driver]]} {
                set gate [checked [plain_name $driver]]
            }
            lassign [trace_back [$driver findITerm CLK]] kind driver
        }
        if {$gate ni $gates} {
            lappend gates $gate
        }
        lassign [trace_back [$flop findITerm SE]] kind port inversions
        if {$kind ne "port"} {
            error "the scan enable of $name comes from no port"
        }
        set enable "$port [expr {1 - $inversions % 2}]"
        if {$enable ni $enables} {
            lappend enables $enable
        }
    }
    if {[llength $clocks] != 1} {
        error "chain $index shifts on [join $clocks {, }]"
    }
    if {[llength $chain_domains] != 1} {
        error "chain $index has flops of the domains [join $chain_domains {, }]"
    }
    if {[llength $gates] != 1} {
        error "chain $index has flops behind the gates [join $gates {, }]"
    }
    lassign [lindex $clocks 0] clock edge
    lappend chain_lines [list $index $clock $edge [llength $flops] $parity [lindex $chain_domains 0] [lindex $gates 0]]
}
set shift_clocks [lsort -unique [lmap line $chain_lines {lrange $line 1 2}]]
if {[llength $shift_clocks] != 1} {
    error "the chains shift on [join $shift_clocks {, }]"
}
if {[llength $enables] != 1} {
    error "the flops take their scan enable from [join $enables {, }]"
}

# OUTSIDE THE CHAINS
# A spare is named so first, since its clock is tied as well. Clock gates are left out.
array set library_cell {}
proc library_cell {master} {
    if {![info exists ::library_cell($master)]} {
        set ::library_cell($master) [get_lib_cells -quiet */$master]
    }
    return $::library_cell($master)
}

proc clock_tied {inst} {
    set clock [$inst findITerm CLK]
    if {$clock == "NULL"} {
        error "[plain_name $inst] has no CLK pin"
    }
    lassign [trace_back $clock] kind driver
    return [expr {$kind eq "open" || ($kind eq "cell" && [string match TIE* [[$driver getMaster] getName]])}]
}

set outside {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [library_cell [$master getName]]
    if {$cell eq ""} {
        continue
    }
    set name [plain_name $inst]
    if {[get_property $cell is_memory]} {
        lappend macros [list [checked $name] [checked [$master getName]]]
        continue
    }
    if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate] || [info exists chain_of($name)]} {
        continue
    }
    if {[string match $::env(SPARE_PATTERN) $name]} {
        set reason spare
    } elseif {[clock_tied $inst]} {
        set reason clock_tied
    } elseif {[$master findMTerm SI] == "NULL"} {
        set reason not_scan_flop
    } else {
        set reason unscanned
    }
    lappend outside [list [checked $name] [checked [$master getName]] $reason]
}
set reason_order {spare 0 clock_tied 1 not_scan_flop 2 unscanned 3}
set outside [lsort -command {apply {{a b} {
    set order [expr {[dict get $::reason_order [lindex $a 2]] - [dict get $::reason_order [lindex $b 2]]}]
    expr {$order ? $order : [string compare [lindex $a 0] [lindex $b 0]]}
}}} $outside]
set macros [lsort -index 0 $macros]

# WRITE
set file [open $out_file w]
puts $file "# Scan chains of $design, traced in $layout_db through each scan input and QN"
puts $file "# Shift clock and edge from [file tail $::env(SHIFT_SDC_FILE)], domains from [file tail $::env(SDC_FILE)]"
puts $file "design $design"
puts $file "layout [file tail $layout_def] sha256 $def_hash"
lassign [lindex $shift_clocks 0] clock edge
puts $file "shift clock $clock edge $edge enable [lindex $enables 0] mode [lindex $mode_ports 0]"
puts $file "chains $chain_count"
set link_cells 0
foreach chain $chains line $chain_lines {
    lassign $line index clock edge length parity domain gate
    puts $file "chain $index scan_in scan_in\[$index\] scan_out scan_out\[$index\] clock $clock edge $edge\
        length $length parity $parity domain $domain gate $gate"
    foreach element [lindex $chain 2] {
        lassign $element position kind name master parity_in
        puts $file "$position $kind $name $master $parity_in [expr {$parity_in ^ $parity}]"
        incr link_cells [expr {$position eq "-"}]
    }
    puts $file end
}
puts $file "outside [llength $outside]"
foreach entry $outside {
    puts $file [join $entry]
}
puts $file end
puts $file "macros [llength $macros]"
foreach entry $macros {
    puts $file [join $entry]
}
puts $file end
close $file

# SUMMARY
set lengths [lmap line $chain_lines {lindex $line 3}]
set reasons {}
foreach entry $outside {
    dict incr reasons [lindex $entry 2]
}
puts "scan description of $design: $chain_count chains of [tcl::mathop::+ {*}$lengths] flops,\
    lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $link_cells link cells,\
    outside $reasons, [llength $macros] macros"
