# The first local gate moved onto the highest net of its lane's tree below the trunk pads
read_lef $::env(BAD_TECH_LEF)
foreach lef $::env(BAD_LEFS) {
    read_lef $lef
}
read_def $::env(BAD_IN_DEF)
set block [ord::get_db_block]

proc is_buffer {inst} {
    return [regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]
}

set local {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ICG* [[$inst getMaster] getName]]
            && ![regexp {^(gen_lane\[[0-9]+\]\.u_lane_gate|u_ctrl_gate|u_sm_gate)\.} $name]} {
        lappend local [list $name $inst]
    }
}
if {[llength $local] == 0} {
    error "the layout has no local gate"
}
lassign [lindex [lsort -index 0 $local] 0] name gate
if {![regexp {^gen_lane\[([0-9]+)\]\.} $name -> lane]} {
    error "$name is in no lane"
}
set lane_gate [$block findInst "gen_lane\\\[$lane\\\].u_lane_gate.u_icg"]
if {$lane_gate eq "NULL"} {
    error "no gate of lane $lane"
}

# Down through the pads to the output of the tree's first buffer
set net [[$lane_gate findITerm GCLK] getNet]
while 1 {
    set next {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            set next $inst
        }
    }
    if {$next eq {}} {
        error "no tree buffer below [$lane_gate getName]"
    }
    set net [[$next findITerm Y] getNet]
    if {![string match pad_* [$next getName]]} {
        break
    }
}

set clock [$gate findITerm CLK]
$clock disconnect
$clock connect $net
puts "$name moved onto [$net getName]"
write_def $::env(BAD_OUT_DEF)
