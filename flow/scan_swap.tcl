source [file dirname [info script]]/setup.tcl

load_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]

proc excluded {name} {
    foreach pattern [env_list SCAN_EXCLUDE] {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
    error "scan_en drives no net"
}

# SWAP
# SDFH has the pins of DFFHQN plus SE and SI, and its output is QN as well, so each flop is rebuilt
# under its own name with the same nets and the enable on SE.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match $::env(SCAN_FLOP_PATTERN) $master_name]} {
        continue
    }
    set name [$inst getName]
    if {[excluded [plain_name $inst]]} {
        lappend kept [plain_name $inst]
        continue
    }
    set twin [$db findMaster [regsub {^DFFHQN} $master_name SDFH]]
    if {$twin == "NULL"} {
        error "no scan twin for $master_name"
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net != "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

file mkdir $build_dir/scan_swap
set report [open $build_dir/scan_swap/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "left_out [llength $kept]"
foreach name [lsort $kept] {
    puts $report "  $name"
}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        lappend others "[plain_name $inst] [$master getName]"
    }
}
puts $report "non_scan_flops [llength $others]"
foreach line [lsort $others] {
    puts $report "  $line"
}
close $report
puts "swapped $swapped flops, left out [llength $kept]"

save_stage scan_swap
