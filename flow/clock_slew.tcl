set work [file dirname $::env(SLEW_TSV)]

# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [lsort -unique [lmap file $::env(LIB_FILES) {string map {_SS_ _TT_} $file}]] {
    read_liberty $lib
}
read_def $::env(SLEW_DEF)
set block [ord::get_db_block]

# PARASITICS
# The layout tool's extraction gave 71.8 ps at a register that sign-off measures at 76.3 ps, and it
# moved the other way under an ECO, so the slew is taken from OpenROAD's extraction, as sign-off's
# is. The technology LEF gives no via resistance, so the kit's RC settings (in kilohms) give it.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $settings
if {$vias == 0} {
    error "the kit's RC settings give no via resistance"
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $work/clock_slew.spef
read_spef $work/clock_slew.spef
file delete $work/clock_slew.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[sta::unit_scale_abbrev_suffix time] ne "ps"} {
    error "time unit is [sta::unit_scale_abbrev_suffix time], not ps"
}

# EVERY REGISTER CLOCK PIN
# Each line: clock pin, slew in ps, and for a pin that a clock gate drives directly, that gate, its
# cell, its clock net and the cell that drives that net, so that a gate hung again can be told apart.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Spare registers take no clock, and sign-off does not count them.
set clocked [dict create]
foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
}

set out [open $::env(SLEW_TSV) w]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock [$inst findITerm CLK]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL" || $clock eq "NULL" \
        || [$clock getNet] eq "NULL"} {
        continue
    }
    set gate [driver_of [$clock getNet]]
    set fields [list - - - -]
    if {$gate ne "NULL" && [$gate findITerm GCLK] ne "NULL"} {
        set gate_net [[$gate findITerm CLK] getNet]
        set above [driver_of $gate_net]
        set fields [list [$gate getName] [[$gate getMaster] getName] [$gate_net getName] \
            [expr {$above eq "NULL" ? "-" : [[$above getMaster] getName]}]]
    }
    set pin [get_pins [$inst getName]/CLK]
    if {![dict exists $clocked [get_full_name $pin]]} {
        continue
    }
    puts $out [join [concat [get_full_name $pin] [format %.3f [get_property $pin slew_max]] $fields] \t]
    incr count
}
close $out
if {$count == 0} {
    error "no register clock pin in $::env(SLEW_DEF)"
}
puts "clock slew of $count register clock pins written to $::env(SLEW_TSV)"
