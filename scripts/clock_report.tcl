set work $::env(CLOCK_WORK)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)

# LAYOUT
read_lef $::env(CLOCK_TECH_LEF)
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# PARASITICS
# The extracted wires reach the timer only through a SPEF file.
extract_parasitics -ext_model_file $::env(CLOCK_RULES)
write_spef $work/${mode}_$corner.spef
read_spef $work/${mode}_$corner.spef
file delete $work/${mode}_$corner.spef
# Nets that a patch adds are left out of this count, because it is taken before the patch.
with_output_to_variable unannotated_text {report_parasitic_annotation -report_unannotated}

if {$::env(CLOCK_PATCH) ne ""} {
    source $::env(CLOCK_PATCH)
}

# CONSTRAINTS
# The port budgets are taken from the mean register arrival, so the SDC is read on the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[sta::unit_scale_abbrev_suffix time] ne "ps"} {
    error "time unit is [sta::unit_scale_abbrev_suffix time], not ps"
}

set data [open $work/${mode}_$corner.dat w]
puts $data "corner $corner"

proc microns {dbu} {
    return [format %.2f [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]]
}

proc arrivals {pin {edge rise}} {
    return [format "%.2f %.2f" [get_property $pin arrival_max_$edge] [get_property $pin arrival_min_$edge]]
}

proc region {name clock} {
    if {[regexp {^gen_lane\[([0-9]+)\]\.} $name -> lane]} {
        return lane$lane
    }
    if {$clock eq "hclk"} {
        return bus
    }
    # In shift every register runs on clk_scan, so the bus region is told by name.
    if {$clock eq "clk_scan"} {
        foreach pattern $::env(CLOCK_BUS_PATTERN) {
            if {[string match $pattern $name]} {
                return bus
            }
        }
    }
    return control
}

# REGISTER SINKS
# A falling-edge register is measured from the clock's own fall edge.
set register_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            lassign [arrivals $pin $edge] late early
            if {$edge eq "fall"} {
                set late [format %.2f [expr {$late - $fall_edge}]]
                set early [format %.2f [expr {$early - $fall_edge}]]
            }
            set pin_name [get_full_name $pin]
            puts $data "sink $name [region $pin_name $name] $pin_name register $edge $late $early"
            dict set register_pins [get_full_name [get_cells -of_objects $pin]] [list $name $pin_name $late $early]
        }
    }
}

# MACRO SINKS
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}
foreach master $macro_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![sta::is_clock $pin]} {
                continue
            }
            set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
            if {[llength $clocks] != 1} {
                error "[get_full_name $pin] is reached by [llength $clocks] clocks"
            }
            set pin_name [get_full_name $pin]
            puts $data "sink $clocks [region $pin_name $clocks] $pin_name macro rise [arrivals $pin]"
        }
    }
}

# PARASITICS CHECK
if {![regexp {Found ([0-9]+) unannotated drivers} $unannotated_text -> unannotated]} {
    error "no parasitic annotation summary"
}
puts $data "unannotated $unannotated"
foreach line [lrange [split $unannotated_text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "unannotated driver $name is no pin"
    }
    if {[sta::is_clock $pin]} {
        puts $data "unannotated_clock $name"
    }
}

# LOCAL GATES
# Every clock gate without the name of a regional gate is a local gate. Its clock pin, the pin that
# drives it and the register clock pins below its output, through buffers and inverters, are listed
# in both modes.
proc is_regional_gate {name} {
    return [regexp {^(gen_lane\[[0-9]+\]\.u_lane_gate|u_ctrl_gate|u_sm_gate)\.} $name]
}

set local_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    if {[is_regional_gate $name]} {
        continue
    }
    lappend local_gates $gate
    set pin [get_pins $name/CLK]
    set feed [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    set feed [expr {[llength $feed] == 1 ? [get_full_name $feed] : "none"}]
    puts $data "local_gate [region $name clk_core] $name [get_property $gate ref_name] [arrivals $pin] $feed"
    set nets [get_nets -quiet -of_objects [get_pins $name/GCLK]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set cell_name [get_full_name $cell]
            if {[dict exists $register_pins $cell_name] && [lindex [dict get $register_pins $cell_name] 1] eq [get_full_name $load]} {
                puts $data "local_flop $name [get_full_name $load]"
            } elseif {[regexp {^(BUF|HB|CKBUF|INV)} [get_property $cell ref_name]]} {
                lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
}

# The shift mode is measured for its sinks and local gates alone. Regional gates, trunk, enables and
# port budgets are those of func.
if {$mode eq "shift"} {
    puts $data end
    close $data
    exit
}

# PORT ARRIVALS
# A port has no arrival property, so its clock arrival is read from the timer's own report.
proc port_arrivals {port clock} {
    with_output_to_variable text [list report_arrival [get_ports $port]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no $clock rise arrival at port $port: $text"
    }
    return [format "%.2f %.2f" $late $early]
}

puts $data "rail rail_clk [port_arrivals rail_clk rail_clk]"

# REGIONAL GATES
proc gate_class {name} {
    if {[regexp {^gen_lane\[([0-9]+)\]\.u_lane_gate\.} $name -> lane]} {
        return lane$lane
    }
    if {[string match u_ctrl_gate.* $name]} {
        return control
    }
    if {[string match u_sm_gate.* $name]} {
        return divide
    }
    return other
}

set gates [lmap gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {![is_regional_gate [get_full_name $gate]]} continue
    set gate
}]
foreach gate $gates {
    set name [get_full_name $gate]
    set pin [get_pins $name/CLK]
    puts $data "gate [gate_class $name] $name [get_property $gate ref_name] [arrivals $pin]"
}

# TRUNK
# Each gate's clock is traced back to the clk_core port through the one input that carries clk_core.
proc clock_input {inst} {
    set found {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            lappend found $pin
        }
    }
    if {[llength $found] != 1} {
        error "[get_full_name $inst] has [llength $found] inputs on clk_core"
    }
    return [lindex $found 0]
}

proc net_driver {pin} {
    set net [get_nets -of_objects $pin]
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if {[llength $drivers] != 1} {
        error "net [get_full_name $net] has [llength $drivers] drivers"
    }
    return [get_full_name [lindex $drivers 0]]
}

foreach gate $gates {
    set name [get_full_name $gate]
    set steps {}
    set driver [net_driver [get_pins $name/CLK]]
    while {[llength [get_ports -quiet $driver]] == 0} {
        set pin [get_pins $driver]
        set inst [get_cells -of_objects $pin]
        set box [[sta::sta_to_db_inst $inst] getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend steps [list $driver [get_property $inst ref_name] $x $y [arrivals $pin]]
        if {[llength $steps] > 100} {
            error "no clk_core port within 100 cells of $name"
        }
        set driver [net_driver [clock_input $inst]]
    }
    if {$driver ne "clk_core"} {
        error "the clock of $name comes from port $driver"
    }
    set box [[$block findBTerm clk_core] getBBox]
    lappend steps [list clk_core port [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [port_arrivals clk_core clk_core]]
    set index 0
    foreach step [lreverse $steps] {
        lassign $step step_pin cell x y times
        puts $data "trunk $name $index $step_pin $cell $x $y $times"
        incr index
    }
}

# GATE ENABLES
foreach gate [concat $gates $local_gates] {
    set name [get_full_name $gate]
    foreach check {max min} {
        set paths [find_timing_paths -to [get_pins $name/ENA] -path_delay $check]
        foreach path $paths {
            puts $data [format "enable %s %s %.2f %s" $name [expr {$check eq "max" ? "setup" : "hold"}] \
                [get_property $path slack] [get_full_name [get_property $path startpoint]]]
        }
    }
}

# PORT REGISTERS
# scan_en is low in this mode, so the scan inputs reach only disabled SI pins and are left out.
set skipped {clk_core hclk clk_scan scan_mode scan_en rst_core_n rail_clk}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name ni $skipped && ![string match scan_in* $name]} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [get_ports -filter "direction == output"] {
    if {[get_full_name $port] ni $skipped} {
        lappend outputs $port
    }
}

proc port_registers {port cells} {
    foreach cell $cells {
        set cell_name [get_full_name $cell]
        if {[dict exists $::register_pins $cell_name]} {
            lassign [dict get $::register_pins $cell_name] clock pin late early
            puts $::data "port_register $clock $pin $late $early [get_full_name $port]"
        }
    }
}

foreach port $inputs {
    port_registers $port [get_fanout -from $port -endpoints_only -only_cells]
}
foreach port $outputs {
    port_registers $port [get_fanin -to $port -startpoints_only -only_cells]
}

puts $data end
close $data
