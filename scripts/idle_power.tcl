set work $::env(POWER_WORK)

# LAYOUT AND VIEWS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(POWER_RULES)
write_spef $work/kettledrum.spef
read_spef $work/kettledrum.spef

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# NET DRIVERS
# Activity is set on the driver of each net and reaches the loads by propagation. Input ports
# are set as ports, because they have no instance pin.
proc read_activity {path} {
    set handle [open $path]
    set header [gets $handle]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return [list [lindex $header 1] $lines]
}

set drivers [dict create]
set no_driver 0
lassign [read_activity $work/busy.act] duration lines
foreach line $lines {
    set net [lindex $line 0]
    set port [get_ports -quiet $net]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        dict set drivers $net [list port $port]
        continue
    }
    set object [get_nets -quiet $net]
    set pins {}
    if {[llength $object]} {
        set pins [get_pins -quiet -of_objects $object -filter "direction == output"]
    }
    if {[llength $pins]} {
        dict set drivers $net [list pins $pins]
    } else {
        incr no_driver
    }
}
puts "DRIVERS [dict size $drivers] $no_driver"

# GATED CLOCK REGIONS
# Every clock pin behind each gate, through the buffers and inverters of its tree.
proc pins_behind {driver} {
    set behind {}
    set frontier [list $driver]
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                lappend behind $load
                set cell [get_cells -of_objects $load]
                if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set frontier $next
    }
    return $behind
}

set gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    lappend gates [list [get_full_name $cell] $output [get_full_name [get_nets -of_objects $output]] \
        [pins_behind $output]]
}

# WINDOWS
set to_user [sta::time_ui_sta 1.0]
foreach window {busy idle} {
    lassign [read_activity $work/$window.act] duration lines
    set seconds [expr {$duration * 1e-12}]
    set check {}
    foreach line $lines {
        lassign $line net toggles high
        if {![dict exists $drivers $net]} {
            continue
        }
        set density [expr {$toggles / $seconds}]
        set duty [expr {double($high) / $duration}]
        lassign [dict get $drivers $net] kind objects
        if {$kind eq "port"} {
            set_power_activity -input_ports $objects -density [expr {$density * $to_user}] -duty $duty
        } else {
            set_power_activity -pins $objects -density [expr {$density * $to_user}] -duty $duty
            if {$check eq "" && $toggles > 10} {
                set check [list [lindex $objects 0] $density]
            }
        }
    }

    # A set density that reads back in other units would scale every figure.
    if {$check eq ""} {
        error "no toggling driver pin in the $window window"
    }
    lassign $check pin expected
    set seen [lindex [get_property $pin activity] 0]
    if {abs($seen - $expected) > 1e-3 * $expected} {
        error "activity of [get_full_name $pin] reads back as $seen, $expected set"
    }

    report_power -format json -digits 6 > $work/$window.json

    foreach gate $gates {
        lassign $gate name output net behind
        set active 0
        foreach pin $behind {
            if {[lindex [get_property $pin activity] 0] > 0} {
                incr active
            }
        }
        lassign [get_property $output activity] density duty origin
        puts "GATE $window $name $net $density $origin [llength $behind] $active"
    }
}
