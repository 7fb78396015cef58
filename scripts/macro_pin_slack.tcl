set corner SS
if {[info exists ::env(PIN_SLACK_CORNER)]} {
    set corner $::env(PIN_SLACK_CORNER)
}
set table_file $::env(PIN_SLACK_TSV)
set fast_spef [expr {[info exists ::env(PIN_SLACK_FF_SPEF)] ? $::env(PIN_SLACK_FF_SPEF) : ""}]

if {[catch {

# FAST CORNER
# Sign-off times each corner in a session of its own, and the port budgets take their reference register
# from that corner's clock tree. Hold is therefore timed in a second session, run beside this one.
if {$corner eq "SS" && $fast_spef ne ""} {
    set fast_file $table_file.ff
    file delete $fast_file
    set fast_session [open |[list env PIN_SLACK_CORNER=FF PIN_SLACK_SPEF=$fast_spef PIN_SLACK_TSV=$fast_file \
        openroad -no_splash -exit [info script] >& $fast_file.log] w]
}
set_thread_count 2

# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [string map [list _SS_ _${corner}_] $::env(LIB_FILES)] {
    read_liberty $lib
}
read_def $::env(PIN_SLACK_DEF)

# PARASITICS
# A placed layout has no wires, so PIN_SLACK_SPEF=placement takes the flow's placement estimate.
set spef [expr {[info exists ::env(PIN_SLACK_SPEF)] ? $::env(PIN_SLACK_SPEF) : ""}]
if {$spef eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
} elseif {$spef eq ""} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $table_file]_$corner.spef
    write_spef $spef
}
if {$spef ne "placement"} {
    read_spef $spef
}

# CONSTRAINTS
# A placed layout has no clock tree, so its clocks stay ideal, as in the flow's placement report.
if {$spef ne "placement"} {
    set ::clock_tree_built 1
}
read_sdc $::env(PIN_SLACK_SDC)
if {[sta::unit_scale_abbrev_suffix time] ne "ps"} {
    error "time unit is [sta::unit_scale_abbrev_suffix time], not ps"
}
suppress_message STA 1010
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# Read the parasitics again, as sign-off does. Once the port budgets have asked for arrivals, the
# timer keeps each net's reduced model, which the SDC's port loads no longer reach.
if {$spef eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $spef
}

# PATHS
proc worst_path {pin side} {
    set worst {}
    foreach path_end [find_timing_paths -to $pin -path_delay $side] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        return {none - - -}
    }
    set levels 0
    set buffers 0
    foreach point [lrange [get_property $worst points] 1 end] {
        set point_pin [get_property $point pin]
        if {[sta::pin_direction $point_pin] ne "output" || [$point_pin is_top_level_port]} continue
        incr levels
        set cell [[$point_pin instance] liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter]} {
            incr buffers
        }
    }
    list [format %.2f [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] $levels $buffers
}

# MACRO PINS
proc is_macro {cell} {
    [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

set macro_pins {}
foreach cell [get_cells *] {
    if {![is_macro $cell]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
            lappend macro_pins $pin
        }
    }
}
if {![llength $macro_pins]} {
    error "no macro input pins in $::env(PIN_SLACK_DEF)"
}

# DRIVING REGISTERS
set registers {}
foreach cell [all_registers -cells] {
    if {![is_macro $cell]} {
        dict set registers [get_full_name $cell] $cell
    }
}
set driving {}
foreach pin $macro_pins {
    foreach cell [get_fanin -to $pin -startpoints_only -only_cells -flat] {
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
            dict lappend driving $name [get_full_name $pin]
        }
    }
}

# SLACKS
# Setup is taken at SS and hold at FF, one line a macro input pin and one a register that drives one.
set side [expr {$corner eq "SS" ? "max" : "min"}]
set rows {}
foreach pin $macro_pins {
    lappend rows [list pin [get_full_name [$pin instance]] [get_property $pin lib_pin_name] {*}[worst_path $pin $side] -]
}
foreach name [lsort [dict keys $driving]] {
    set data_pin [get_pins -of_objects [dict get $registers $name] -filter "lib_pin_name == D"]
    if {[llength $data_pin] != 1} {
        error "$name has no single D pin"
    }
    lappend rows [list register $name D {*}[worst_path $data_pin $side] [join [lsort -unique [dict get $driving $name]] ,]]
}

# TABLE
if {$corner ne "SS"} {
    set table [open $table_file.new w]
    foreach row $rows {
        puts $table [join $row \t]
    }
    close $table
    file rename -force $table_file.new $table_file
    exit 0
}
set hold {}
if {$fast_spef ne ""} {
    if {[catch {close $fast_session}]} {
        error "the FF session failed, see $fast_file.log"
    }
    set fast [open $fast_file]
    foreach line [split [string trim [read $fast]] \n] {
        lassign [split $line \t] kind instance pin slack startpoint
        dict set hold "$kind $instance $pin" [list $slack $startpoint]
    }
    close $fast
}
set table [open $table_file.new w]
puts $table [join {kind instance pin setup_ps setup_startpoint levels buffers hold_ps hold_startpoint drives} \t]
foreach row $rows {
    lassign $row kind instance pin slack startpoint levels buffers drives
    set fast_figures {- -}
    if {$fast_spef ne ""} {
        set fast_figures [dict get $hold "$kind $instance $pin"]
    }
    puts $table [join [list $kind $instance $pin $slack $startpoint $levels $buffers {*}$fast_figures $drives] \t]
}
puts $table "end\t[llength $rows]"
close $table
file rename -force $table_file.new $table_file

} message]} {
    puts stderr "macro_pin_slack: $message"
    exit 2
}
exit 0
