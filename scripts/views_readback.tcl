set step $::env(READBACK_STEP)
set views $::env(READBACK_VIEWS)
set design $::env(READBACK_DESIGN)
set data [open $::env(READBACK_DATA) w]

# A view that will not read is a fault of the views and is recorded as such. Any other error stops the session.
proc read_view {kind file command} {
    if {[catch {uplevel #0 $command} message]} {
        puts $::data "unreadable $kind [file tail $file] [string map {\n { }} $message]"
        puts $::data end
        close $::data
        exit
    }
}

# OPENROAD DATABASE
if {$step eq "database"} {
    read_view database $views/$design.odb [list read_db $views/$design.odb]
    set block [ord::get_db_block]
    puts $data "database [$block getName] [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]"
    puts $data end
    close $data
    exit
}

set corner $::env(READBACK_CORNER)
read_view lef $::env(READBACK_TECH_LEF) [list read_lef $::env(READBACK_TECH_LEF)]

# BLOCK IN ITS MODES
# The routed netlist with its parasitics and each hand-off SDC, read as a flat block in a session of its own.
if {$step eq "netlist"} {
    set mode $::env(READBACK_MODE)
    foreach lef $::env(READBACK_CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(READBACK_CELL_LIBS) {
        read_liberty $lib
    }
    read_view netlist $views/$design.v [list read_verilog $views/$design.v]
    link_design $design
    read_view spef $views/$design.spef [list read_spef $views/$design.spef]
    set sdc $views/${mode}_$corner.sdc
    read_view sdc $sdc [list read_sdc $sdc]
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    puts $data "clocks [lsort $clocks]"
    foreach budget $::env(READBACK_BUDGETS) {
        lassign $budget name patterns clock direction
        if {$clock ni $clocks} {
            continue
        }
        set ports [get_ports $patterns]
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach check {max min} {
            set paths [find_timing_paths $through $ports -path_delay $check]
            if {[llength $paths]} {
                puts $data [format "block %s %s %.2f" $name $check [get_property [lindex $paths 0] slack]]
            }
        }
    }
    puts $data end
    close $data
    exit
}

# WRAPPER
# The block is read as chip integration would: the abstract and one timing model, placed once in a
# wrapper whose ports carry the block's.
set mode $::env(READBACK_MODE)
read_view lef $views/$design.lef [list read_lef $views/$design.lef]
read_liberty $::env(READBACK_DRIVER_LIB)
set model $views/$::env(READBACK_MODEL)
read_view liberty $model [list read_liberty $model]
read_verilog $::env(READBACK_WRAPPER)
link_design ${design}_wrapper

set cell [lindex [get_lib_cells */$design] 0]
if {$cell eq ""} {
    error "no Liberty cell $design"
}
set lef_pins {}
foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
    }
}

# Bus ports come with their bits, and only the bits are compared.
set lib_names [lmap pin [get_lib_pins [get_full_name $cell]/*] {get_name $pin}]
set lib_pins {}
foreach name $lib_names {
    if {[lsearch -glob $lib_names "$name\\\[*"] < 0} {
        lappend lib_pins $name
    }
}
foreach pin [lsort $lef_pins] {
    if {$pin ni $lib_pins} {
        puts $data "pin_mismatch $pin lef_only"
    }
}
foreach pin [lsort $lib_pins] {
    if {$pin ni $lef_pins} {
        puts $data "pin_mismatch $pin liberty_only"
    }
}

# ARCS
foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set from [expr {$from eq "NULL" ? "-" : [$from name]}]
    puts $data "arc $from [[$arc_set to] name] [string map {{ } _} [$arc_set role]]"
}

# CLOCKS
if {$mode eq "func"} {
    create_clock -name clk_core -period 714 [get_ports clk_core]
    create_clock -name hclk -period 2500 [get_ports hclk]
    create_generated_clock -name rail_clk -source [get_ports clk_core] -edges {1 2 9} [get_ports rail_clk]
    set_clock_uncertainty -setup 21.5 [get_clocks clk_core]
    set_clock_uncertainty -setup 75 [get_clocks hclk]
    set_clock_uncertainty -setup 85.7 [get_clocks rail_clk]
} else {
    create_clock -name clk_scan -period 5000 [get_ports clk_scan]
    set_clock_uncertainty -setup 150 [get_clocks clk_scan]
}
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk_core hclk clk_scan}]
set_load 5 [all_outputs]

# DERATES
# The chip is taken to derate its own cells and nets as the block does.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY CONSTRAINTS
# The log marks the read, because a name that matches nothing is only a warning there.
set boundary $::env(READBACK_BOUNDARY)
if {$boundary ne ""} {
    puts "BOUNDARY READ START"
    read_view boundary $boundary [list read_sdc $boundary]
    puts "BOUNDARY READ END"
    puts $data "boundary_read [file tail $boundary]"
}

# LATENCY
proc internal_latency {clock} {
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
        error "no latency of $clock: $text"
    }
    return [list $early $late]
}

foreach {clock early late} $::env(READBACK_REFERENCE) {
    puts $data "latency $clock [join [internal_latency $clock]]"
    set latency($clock) [list $early $late]
}

# BUDGETS
# Each budget counts from the block's register arrival that its own hand-off SDC of this mode and corner
# counts from, so the chip's tree is taken to balance its registers to that arrival.
foreach budget $::env(READBACK_BUDGETS) {
    lassign $budget name patterns clock direction max min
    set ports [get_ports $patterns]
    if {$clock eq "rail_clk"} {
        set early 0.0
        set late 0.0
    } else {
        lassign $latency($clock) early late
    }
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$max + $late}] $ports
        set_input_delay -clock $clock -min [expr {$min + $early}] $ports
    } else {
        set_output_delay -clock $clock -max [expr {$max - $early}] $ports
        set_output_delay -clock $clock -min [expr {$min - $late}] $ports
    }
}

# PORT ARCS
# Each arc at the wrapper's slews and loads, per budgeted port: setup and hold of inputs, clock to output of outputs.
proc edge_values {from to} {
    with_output_to_variable text [list report_edges -from $from -to $to]
    set values {}
    set role ""
    foreach line [split $text \n] {
        if {[regexp {^\S+ -> \S+ (.+)$} $line -> role]} {
            set role [string map {{ } _} $role]
        } elseif {[regexp {^\s+\S+ -> \S+ ([-0-9.]+):([-0-9.]+)} $line -> low high]} {
            lappend values [list $role $low $high]
        }
    }
    return $values
}

foreach budget $::env(READBACK_BUDGETS) {
    lassign $budget name patterns clock direction max min source
    foreach port [get_ports $patterns] {
        set port_name [get_full_name $port]
        foreach value [edge_values [get_pins u_block/$source] [get_pins u_block/$port_name]] {
            puts $data "value $name $port_name [join $value]"
        }
    }
}

# BOUNDARY
foreach budget $::env(READBACK_BUDGETS) {
    lassign $budget name patterns clock direction
    set ports [get_ports $patterns]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach check {max min} {
        set paths [find_timing_paths $through $ports -path_delay $check]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            puts $data [format "boundary %s %s %.2f %s %s" $name $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            puts "PATH $name $check"
            report_checks $through $ports -path_delay $check -format full_clock_expanded
        }
    }
}

puts $data end
close $data
