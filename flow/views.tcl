source [file dirname [info script]]/setup.tcl

set step $::env(VIEW_STEP)
set dir $::env(VIEWS_DIR)
set layout $build_dir/$::env(VIEW_LAYOUT)
file mkdir $dir

# OPENROAD DATABASE
# OpenROAD can't read the layout tool's database, so this step runs in OpenROAD on the routed DEF.
if {$step eq "database"} {
    read_physical
    read_def $layout/$design.def
    write_db $dir/$design.odb
    exit
}

# One corner a session, because with several corners loaded the fast model takes the slow corner's
# clock-to-output. The slow functional model session also writes the corner-free views.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set slow_session [expr {$step eq "model" && $corner eq "SS" && $mode eq "func"}]
foreach lib [string map [list _SS_ _${corner}_] [env_list LIB_FILES]] {
    read_liberty $lib
}
read_db $layout/$design.odb

# PARASITICS
# The platform has one set of RC rules, so every session reads the extraction of the slow one.
if {$slow_session} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $dir/$design.spef
}
read_spef $dir/$design.spef
set ::clock_tree_built 1

if {$step eq "model"} {
    # TIMING MODEL
    # The constraints come without set_driving_cell, which the model would add into every arc from the clock port.
    set model $::env(VIEW_MODEL)
    read_sdc $::env(VIEW_SDC)
    write_timing_model -library_name $model $dir/$model.lib
    if {!$slow_session} {
        exit
    }

    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $dir/$design.lef

    # NETLISTS
    # The physical netlist keeps every cell and the supply connections. Fill, tap, decap and antenna
    # cells are then deleted in memory for the logic netlist, and the database is never saved.
    write_verilog -include_pwr_gnd $dir/${design}_physical.v
    foreach inst [[ord::get_db_block] getInsts] {
        set type [[$inst getMaster] getType]
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            odb::dbInst_destroy $inst
        }
    }
    write_verilog $dir/$design.v
    exit
}

# HAND-OFF CONSTRAINTS
# The project's SDC is run statement by statement and the constraint commands of each are recorded.
# A statement of plain commands and queries is copied with its comments, and any other is written as
# the commands it gave, objects by name, so the file needs no sign-off procedure and no query script.
namespace eval views {
    variable constraint_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_case_analysis set_timing_derate set_driving_cell
        set_load set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay
        set_false_path set_multicycle_path set_clock_groups set_disable_timing set_max_transition
        set_max_capacitance set_max_fanout set_clock_sense set_sense group_path set_data_check}
    variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
        all_inputs all_outputs all_clocks}
    variable object_queries {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
        LibertyCell get_lib_cells LibertyPort get_lib_pins}
    variable given {}
}

proc views::plain {text} {
    variable constraint_commands
    variable queries
    if {[string first "\$" $text] >= 0 || [string first "\{*\}" $text] >= 0} {
        return 0
    }
    if {![regexp {^\s*(\S+)} $text -> command] || $command ni $constraint_commands} {
        return 0
    }
    foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $text] {
        if {$query ni $queries} {
            return 0
        }
    }
    return 1
}

proc views::word {value} {
    variable object_queries
    if {[llength $value] > 0 && [sta::is_object [lindex $value 0]]} {
        set query [dict get $object_queries [sta::object_type [lindex $value 0]]]
        set names [lsort -dictionary -unique [lmap object $value {get_full_name $object}]]
        foreach name $names {
            if {[regexp {[\s\\{}]} $name]} {
                error "$name needs quoting"
            }
        }
        return "\[$query {[join $names]}\]"
    }
    return [list $value]
}

# A port delay that counts from a register's clock arrival gets that arrival added, as the timer
# takes it: the late one for an input's -max and an output's -min, the early one for the others.
# The credit for the clock path that an output's register shares with that register is lost, so
# outputs time somewhat worse than under the project's SDC, never better.
proc views::clock_arrival {pin clock side} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no $clock rise arrival at [get_full_name $pin]"
    }
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    return [expr {($side eq "late" ? $late : $early) - $edge}]
}

proc views::resolve {command arguments} {
    set reference ""
    set clock ""
    set sides {}
    set flags {}
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -reference_pin { set reference [lindex $arguments [incr index]] }
            -clock { set clock [lindex $arguments [incr index]] }
            -max - -min { lappend sides [string range $word 1 end] }
            default {
                if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
                    lappend flags $word
                } else {
                    lappend values $word
                }
            }
        }
    }
    if {$reference eq ""} {
        return [list [list {} [list $command {*}[lmap word $arguments {word $word}]]]]
    }
    if {"-clock_fall" in $flags || [llength $values] != 2} {
        error "$command with -reference_pin and [join $flags] cannot be resolved"
    }
    lassign $values delay ports
    set clock_name [get_name [get_clocks $clock]]
    set late [clock_arrival $reference $clock_name late]
    set early [clock_arrival $reference $clock_name early]
    set note [format "Counted from the %s arrival at %s, which is %.3f ps late and %.3f ps early" \
        $clock_name [get_full_name $reference] $late $early]
    set resolved {}
    foreach side [expr {[llength $sides] ? $sides : {max min}}] {
        set arrival [expr {($command eq "set_input_delay") == ($side eq "max") ? $late : $early}]
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend resolved [list $note [list $command -clock $clock_name -$side [format %.3f $value] \
            {*}[lmap word $flags {word $word}] [word $ports]]]
    }
    return $resolved
}

# Long lines are broken between words, and a long list of names within its braces.
proc views::wrapped {words} {
    set pieces {}
    foreach word $words {
        if {[regexp {^(\[get_\S+ \{)(.*)(\}\])$} $word -> head names tail]} {
            set names [split $names " "]
            lappend pieces $head[lindex $names 0]
            lappend pieces {*}[lrange $names 1 end-1]
            if {[llength $names] > 1} {
                lappend pieces [lindex $names end]$tail
            } else {
                lset pieces end [lindex $pieces end]$tail
            }
        } else {
            lappend pieces $word
        }
    }
    set text ""
    set line ""
    set inside 0
    foreach piece $pieces {
        if {$line ne "" && [string length $line] + [string length $piece] > 100} {
            append text $line [expr {$inside ? "\n" : " \\\n"}]
            set line "   "
        }
        append line [expr {$line eq "" ? "" : " "}]$piece
        if {[string match {\[get_* \{*} $piece]} {
            set inside 1
        }
        if {[string match {*\}\]} $piece]} {
            set inside 0
        }
    }
    return $text$line
}

# PORT SLACKS
# Each port's worst setup and hold slack under the project's SDC. The session that reads the hand-off
# file back compares its own table with this one.
proc views::port_slacks {file} {
    set table [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach check {max min} {
            set paths [find_timing_paths $direction $port -path_delay $check]
            set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
            puts $table "$name [get_property $port direction] $check $slack"
        }
    }
    close $table
}

# READ-BACK
# The hand-off file must time no port better than the project's SDC did, and time the same checks.
set slack_table $::env(VIEW_SLACKS)
if {$step eq "recheck"} {
    set handoff_sdc $::env(VIEW_SDC)
    set recheck_table $::env(VIEW_RECHECK_SLACKS)
    read_sdc $handoff_sdc
    views::port_slacks $recheck_table
    set original {}
    foreach line [split [string trim [read [set file [open $slack_table]]]] \n] {
        lassign $line port direction check slack
        dict set original "$port $check" [list $direction $slack]
    }
    close $file
    set failures 0
    set changed {input 0 output 0}
    set largest {input 0.0 output 0.0}
    foreach line [split [string trim [read [set file [open $recheck_table]]]] \n] {
        lassign $line port direction check slack
        if {![dict exists $original "$port $check"]} {
            error "port $port is missing from $slack_table"
        }
        set before [lindex [dict get $original "$port $check"] 1]
        dict unset original "$port $check"
        if {($before eq "none") != ($slack eq "none")} {
            puts "FAIL $port $check slack $before under the project's SDC and $slack under $handoff_sdc"
            incr failures
        } elseif {$slack ne "none" && $slack > $before + 0.01} {
            puts "FAIL $port $check slack $slack under $handoff_sdc, better than $before"
            incr failures
        } elseif {$slack ne "none" && $slack < $before - 0.01} {
            dict incr changed $direction
            dict set largest $direction [expr {max([dict get $largest $direction], $before - $slack)}]
        }
    }
    close $file
    if {[dict size $original]} {
        error "ports missing from the read-back: [dict keys $original]"
    }
    dict for {direction count} $changed {
        puts [format "RECHECK %s %d checks lower, by up to %.3f ps" $direction $count [dict get $largest $direction]]
    }
    if {$failures} {
        error "$failures port checks differ between the project's SDC and $handoff_sdc"
    }
    puts "RECHECK PASS"
    exit
}

# Only calls made at global level are recorded. Those inside procedures, the sign-off ones among
# them, are part of a statement that is written as what it gave.
foreach command $views::constraint_commands {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::views::original_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        if {[info level] == 1} {
            lappend ::views::given [list COMMAND $args]
        }
        uplevel 1 [list ::views::original_COMMAND {*}$args]
    }]
}

# STATEMENTS
set source_sdc $::env(VIEW_SDC)
set handoff_sdc $::env(VIEW_OUT)
set statements {}
set prefix ""
set text ""
set file [open $source_sdc]
foreach line [split [read $file] \n] {
    set trimmed [string trim $line]
    if {$text eq "" && ($trimmed eq "" || [string index $trimmed 0] eq "#")} {
        append prefix $line\n
        continue
    }
    append text $line\n
    if {[info complete $text]} {
        lappend statements [list $prefix $text]
        set prefix ""
        set text ""
    }
}
close $file
if {$text ne ""} {
    error "$source_sdc ends inside a statement"
}

set results {}
foreach statement $statements {
    lassign $statement prefix text
    set views::given {}
    uplevel #0 $text
    lappend results [list $prefix $text $views::given]
}

# WRITE
set out [open $handoff_sdc w]
puts $out "# Mode $mode at $corner from the routed layout. Port delays are plain numbers against the clock ports."
set carried "\n"
set last_note ""
foreach result $results {
    lassign $result prefix text given
    append carried $prefix
    if {[string first # $carried] >= 0} {
        set last_note ""
    }
    if {[views::plain $text]} {
        set body [string trimright $text]
    } elseif {[llength $given]} {
        set body {}
        foreach call $given {
            lassign $call command arguments
            if {$command in {set_input_delay set_output_delay}} {
                set pieces [views::resolve $command $arguments]
            } else {
                set pieces [list [list {} [list $command {*}[lmap word $arguments {views::word $word}]]]]
            }
            foreach piece $pieces {
                lassign $piece note words
                if {$note ne "" && $note ne $last_note} {
                    set last_note $note
                    lappend body "# $note at $corner."
                }
                lappend body [views::wrapped $words]
            }
        }
        set body [join $body \n]
    } else {
        continue
    }
    regsub {^\n+} $carried "\n" carried
    regsub -all {\n\n\n+} $carried "\n\n" carried
    puts -nonewline $out $carried
    puts $out $body
    set carried ""
}
close $out

views::port_slacks $slack_table
