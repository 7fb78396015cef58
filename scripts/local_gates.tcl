read_lef $::env(LOCAL_GATE_TECH_LEF)
foreach lef $::env(LOCAL_GATE_LEFS) {
    read_lef $lef
}
# The Liberty views tell registers from other cells.
foreach lib $::env(LOCAL_GATE_LIBS) {
    read_liberty $lib
}
read_def $::env(LOCAL_GATE_DEF)
set block [ord::get_db_block]
set data [open $::env(LOCAL_GATE_DATA) w]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
        return gate
    }
    if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $name]} {
        return buffer
    }
    if {[$master isBlock]} {
        return macro
    }
    if {[$master isSequential]} {
        return register
    }
    return cell
}

# CLOCK GATES
foreach inst [$block getInsts] {
    if {[kind $inst] ne "gate"} {
        continue
    }
    set nets {}
    foreach pin {CLK GCLK} {
        set net [[$inst findITerm $pin] getNet]
        lappend nets [expr {$net eq "NULL" ? "-" : [plain_name $net]}]
    }
    # Every load of the gate's output, and the farthest of them in um along the axes.
    lassign [$inst getLocation] x y
    set reach 0
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            puts $data "gate_load [plain_name $inst] [kind $load] [plain_name $load] [[$load getMaster] getName] \
                [[$iterm getMTerm] getName]"
            lassign [$load getLocation] load_x load_y
            set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
        }
    }
    set scale [$block getDbUnitsPerMicron]
    puts $data [format "gate %s %s %s %s %.3f %.3f %.3f" [plain_name $inst] [[$inst getMaster] getName] {*}$nets \
        [expr {double($x) / $scale}] [expr {double($y) / $scale}] [expr {double($reach) / $scale}]]
}

# CLOCK NETS
# Every net reached from the clock ports through any cell but a register or a macro, with its driver
# and its loads. A load's kind tells buffers, gates, registers and macros apart.
set queue {}
foreach port {clk_core hclk clk_scan} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $port"
    }
    lappend queue [$bterm getNet]
}
set seen [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set driver "[kind $inst] [plain_name $inst] [[$inst getMaster] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {$driver eq "" && [$bterm getIoType] eq "INPUT"} {
            set driver "port [plain_name $bterm] -"
        }
    }
    if {$driver eq ""} {
        error "clock net [plain_name $net] has no driver"
    }
    puts $data "net [plain_name $net] $driver"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [kind $inst]
        set pin [[$iterm getMTerm] getName]
        puts $data "load [plain_name $net] $kind [plain_name $inst] [[$inst getMaster] getName] $pin"
        if {$kind in {register macro}} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            puts $data "load [plain_name $net] port [plain_name $bterm] - -"
        }
    }
}
puts $data end
close $data
