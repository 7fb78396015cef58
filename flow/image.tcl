read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]

# VIEW
# Supply wiring and the M8 and M9 supply pins are left out, so the straps do not cover the cells.
set controls {Nets/Power false Nets/Ground false Layers/M8 false Layers/M9 false Instances/Physical/* false
              Nets/Signal false Nets/Clock true}

# CLOCK TRUNK
# Of the routing only the clk_core trunk is drawn. The clock nets below the gates are marked as
# signal nets in this session, which writes nothing back.
set trunk_pattern {^(trunk|branch|scan_trunk)_}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![regexp $trunk_pattern [$net getName]]} {
        $net setSigType SIGNAL
    }
}

# The trunk is drawn again over the picture from its cells, because its wires are too thin to see
# at this size.
if {[info exists ::env(IMAGE_TRUNK_FILE)]} {
    set trunk_file [open $::env(IMAGE_TRUNK_FILE) w]
    puts $trunk_file "area $area $units $::env(IMAGE_RESOLUTION)"
    foreach net [$block getNets] {
        if {![regexp $trunk_pattern [$net getName]]} {
            continue
        }
        set points {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$iterm isOutputSignal]} {
                set driver $point
            } else {
                lappend points $point
            }
        }
        foreach point $points {
            puts $trunk_file "0 $driver [lindex $point 0] [lindex $driver 1] $point"
        }
    }
    close $trunk_file
}

# WORST PATHS
# The placed picture also carries the worst setup paths at SS, drawn over it from the cell
# locations by the picture script.
if {[info exists ::env(IMAGE_PATHS_FILE)]} {
    foreach lib [string trim $::env(LIB_FILES)] {
        read_liberty $lib
    }
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set paths_file [open $::env(IMAGE_PATHS_FILE) w]
    puts $paths_file "area $area $units $::env(IMAGE_RESOLUTION)"
    set paths [find_timing_paths -path_delay max -group_path_count $::env(IMAGE_PATH_COUNT) -endpoint_path_count 1]
    set paths [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
    foreach entry [lrange $paths 0 [expr {$::env(IMAGE_PATH_COUNT) - 1}]] {
        set path [lindex $entry 1]
        set points {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
            } else {
                set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
            }
            lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        puts $paths_file [format "%.1f %s" [get_property $path slack] $points]
    }
    close $paths_file
}

set options {}
foreach {control value} $controls {
    lappend options -display_option [list $control $value]
}
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
