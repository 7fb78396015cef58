source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/clock_report.tcl

# LOCAL GATE ECO ON THE ROUTED LAYOUT
# The clock tree stage hangs the local gates on placement estimates, which put the flops of a gate
# spread over 40 um or more 4 to 16 ps later against the mean of its lane than the extracted routes
# do. This stage measures every local gate on the extracted routes and hangs those that lie outside
# their lane's range again, with the choices of the clock tree stage (flow/local_gates.tcl). Each
# choice is judged by the extracted figure plus the change that the placement estimate gives for
# it, and only the nets of the changed cells are rerouted.
set flow_dir [file dirname [info script]]
set dir $build_dir/local_gate_eco
file mkdir $dir

# ATTEMPTS
# Routing a net again does not give back its old wires, so a round whose routes raise the clock slew
# cannot be set back. Each attempt runs in a session of its own from the trunk ECO's database, with
# the choices that earlier attempts refused barred, and the first attempt that refuses none saves the
# stage.
if {![info exists ::env(LOCAL_GATE_ECO_ATTEMPT)]} {
    file delete $dir/refused.txt $dir/start.slew.tsv {*}[glob -nocomplain $dir/attempt_*.log]
    for {set attempt 1} {$attempt <= $::env(LOCAL_GATE_ECO_ATTEMPTS)} {incr attempt} {
        file delete $dir/attempt.status
        if {[catch {exec env LOCAL_GATE_ECO_ATTEMPT=$attempt [info nameofexecutable] -threads $::env(THREADS) \
            -no_splash -exit -log $dir/attempt_$attempt.log [info script] >& /dev/null} message]} {
            error "attempt $attempt failed, see $dir/attempt_$attempt.log: $message"
        }
        set handle [open $dir/attempt.status]
        set status [string trim [read $handle]]
        close $handle
        puts "attempt $attempt: $status"
        if {$status eq "saved"} {
            exit
        } elseif {$status ne "refused"} {
            error "attempt $attempt ended with status '$status'"
        }
    }
    error "each of the $::env(LOCAL_GATE_ECO_ATTEMPTS) attempts refused a choice"
}

proc attempt_status {status} {
    set handle [open $::dir/attempt.status w]
    puts $handle $status
    close $handle
}

# Choices refused by earlier attempts, a gate and its net and cell or its net's driver cell a line.
set banned [dict create]
if {[file exists $dir/refused.txt]} {
    set handle [open $dir/refused.txt]
    foreach line [split [string trim [read $handle]] \n] {
        lassign [split $line \t] name choice
        dict lappend banned $name $choice
    }
    close $handle
}

set ::clock_tree_built 1
load_scenes trunk_eco
set_dont_use [env_list LAYOUT_DONT_USE]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set bound $::env(LOCAL_GATE_ECO_BOUND)
set rounds $::env(LOCAL_GATE_ECO_ROUNDS)

proc is_buffer {inst} {
    return [regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

source [file dirname [info script]]/local_gates.tcl

proc is_local_gate {inst} {
    return [expr {[odb::dbBoolProperty_find $inst local_gate] ne "NULL"}]
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# GATES AND LANES
set ::local_gates {}
set ::gate_lane [dict create]
set lane_gates [dict create]
foreach inst [$block getInsts] {
    if {![is_local_gate $inst]} {
        continue
    }
    set above [clock_driver [$inst findITerm CLK]]
    if {$above eq "NULL" || ![is_clock_gate $above] || ![regexp $::env(LANE_NAME_PATTERN) [plain_name $above] -> lane]} {
        error "local gate [plain_name $inst] hangs below no lane gate"
    }
    lappend ::local_gates [list [$inst getName] $lane [$above getName]]
    dict set ::gate_lane [$inst getName] $lane
    dict set lane_gates $lane [$above getName]
}
if {[llength $::local_gates] == 0} {
    error "the layout holds no local gate"
}

# Buffer levels from a net down to its nearest register or macro, as in the clock tree stage, with
# the local gates left out, since they hang on the nets being counted.
proc eco_feed_depth {net feeds_name} {
    upvar $feeds_name feeds
    set cells {}
    set depth 1000
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_local_gate $inst]} {
            continue
        } elseif {[is_buffer $inst]} {
            lappend cells $inst
            set depth [expr {min($depth, [eco_feed_depth [[$inst findITerm Y] getNet] feeds] + 1)}]
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            set depth 0
        }
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]] && ![string match pad_* [[$driver getInst] getName]]} {
        lappend feeds [list [$net getName] [concat [$driver getInst] $cells] $depth]
    }
    return $depth
}

# The other registers of each lane, below its lane gate and outside every local gate, as the clock
# report counts them, and the nets of its tree that a gate may hang on.
set ::lane_others [dict create]
set lane_feeds [dict create]
dict for {lane lane_gate} $lane_gates {
    set root [[[$block findInst $lane_gate] findITerm GCLK] getNet]
    set others {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || [is_local_gate $inst]} {
                continue
            } elseif {[is_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                lappend others $iterm
            }
        }
    }
    set feeds {}
    eco_feed_depth $root feeds
    set feeds [lmap feed $feeds {
        if {[lindex $feed 2] < 1 || [lindex $feed 2] > $::env(LOCAL_GATE_LEVELS)} continue
        set feed
    }]
    if {[llength $others] == 0 || [llength $feeds] == 0} {
        error "the tree of lane $lane has no register or no leaf buffer"
    }
    dict set ::lane_others $lane $others
    dict set lane_feeds $lane $feeds
}

# Nets within reach of each gate, by the clock tree stage's rule, from the centroid of its flops.
set ::gate_flops [dict create]
set nets [dict create]
foreach entry $::local_gates {
    lassign $entry name lane
    set flops [gated_flops [$block findInst $name]]
    dict set ::gate_flops $name $flops
    set x 0.0
    set y 0.0
    foreach iterm $flops {
        lassign [[$iterm getInst] getLocation] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
    }
    set x [expr {round($x / [llength $flops])}]
    set y [expr {round($y / [llength $flops])}]
    set reach {}
    foreach feed [dict get $lane_feeds $lane] {
        lassign $feed net_name cells
        set gap [tcl::mathfunc::min {*}[lmap cell $cells {distance $cell $x $y}]]
        lappend reach [list $net_name $gap]
    }
    set reach [lsort -integer -index 1 $reach]
    set limit [expr {[lindex $reach 0 1] + [dbu $::env(LOCAL_GATE_REACH)]}]
    dict set nets $name [lmap item $reach {
        if {[lindex $item 1] > $limit} break
        lindex $item 0
    }]
}

# PORT REGISTERS
# As in the clock report: clk_core registers that an input port reaches or that reach an output
# port, other than through the clocks, resets and scan controls. Moving a gate can move the other
# sinks of the nets it leaves and joins, so each lane's port registers are watched as well.
set skipped {clk_core hclk clk_scan scan_mode scan_en rst_core_n rail_clk}
set port_cells [dict create]
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name ni $skipped && ![string match scan_in* $name]} {
        foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
            dict set port_cells [get_full_name $cell] 1
        }
    }
}
foreach port [get_ports -filter "direction == output"] {
    if {[get_full_name $port] ni $skipped} {
        foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
            dict set port_cells [get_full_name $cell] 1
        }
    }
}
set ::port_registers [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_cells $cell]} {
        set lane none
        regexp $::env(LANE_NAME_PATTERN) $cell -> lane
        dict lappend ::port_registers $lane [get_full_name $pin]
    }
}
if {[dict size $::port_registers] == 0} {
    error "no clk_core register is a port register"
}

# ARRIVALS
# Late rise arrivals, the latest over the loaded scenes, stand for SS, and early ones, the earliest,
# for FF. For each lane and gate: late low and high, then early low and high. The early arrivals are
# the layout tool's and run about 10 ps later than the clock report's at FF, so a FF figure of the
# report can move where this stage sees no change.
proc range_of {iterms} {
    set late [lmap iterm $iterms {get_property [pin_of $iterm] arrival_max_rise}]
    set early [lmap iterm $iterms {get_property [pin_of $iterm] arrival_min_rise}]
    return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

proc measure_all {} {
    set result [dict create]
    dict for {lane pins} $::port_registers {
        dict set result ports$lane [list [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}] \
            [lmap pin $pins {get_property [get_pins $pin] arrival_min_rise}]]
    }
    dict for {lane others} $::lane_others {
        dict set result lane$lane [range_of $others]
    }
    foreach entry $::local_gates {
        set name [lindex $entry 0]
        dict set result $name [range_of [dict get $::gate_flops $name]]
    }
    return $result
}

proc measure_extracted {} {
    extract_parasitics -for_timing -ext_model_file $::rules
    read_modes
    return [measure_all]
}

proc measure_estimated {} {
    estimate_parasitics -placement
    return [measure_all]
}

# A range moved by the change that the estimate gives from the start of the round.
proc predicted {key estimate} {
    return [lmap now [dict get $::extracted $key] then [dict get $::start_estimate $key] new [dict get $estimate $key] {
        expr {$now + $new - $then}
    }]
}

# The largest distance of a port register from the mean of all of them, late and early, with the
# registers of one lane moved as the estimate gives and the others as extracted.
proc port_spread {{lane {}} {estimate {}}} {
    set spreads {}
    foreach corner {0 1} {
        set values {}
        dict for {key pins} $::port_registers {
            set now [lindex [dict get $::extracted ports$key] $corner]
            if {$key eq $lane} {
                set now [lmap value $now then [lindex [dict get $::start_estimate ports$key] $corner] \
                    new [lindex [dict get $estimate ports$key] $corner] {expr {$value + $new - $then}}]
            }
            lappend values {*}$now
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend spreads [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
    }
    return $spreads
}

# How far a gate's flops lie outside its lane's range, the worse of the late and the early figure.
proc outside_of {own lane} {
    lassign $own late_low late_high early_low early_high
    lassign $lane lane_late_low lane_late_high lane_early_low lane_early_high
    return [expr {max(0.0, $lane_late_low - $late_low, $late_high - $lane_late_high, \
        $lane_early_low - $early_low, $early_high - $lane_early_high)}]
}

# A choice costs its gate's distance outside the lane plus any widening of the lane's range, or of
# the port-register spread from where the stage found it, late or early, and may not make the lane end later than the latest
# register of every lane does now.
proc eco_cost {name estimate} {
    set lane [dict get $::gate_lane $name]
    set own [predicted $name $estimate]
    set range [predicted lane$lane $estimate]
    set cost [outside_of $own $range]
    lassign [dict get $::extracted lane$lane] late_low late_high early_low early_high
    set widening [expr {max(0.0, [lindex $range 1] - [lindex $range 0] - ($late_high - $late_low)) + \
        max(0.0, [lindex $range 3] - [lindex $range 2] - ($early_high - $early_low))}]
    if {[dict exists $::port_registers $lane]} {
        foreach spread [port_spread $lane $estimate] start $::start_ports {
            set widening [expr {$widening + max(0.0, $spread - $start)}]
        }
    }
    if {[lindex $range 1] > $::latest + 0.01} {
        set widening [expr {$widening + 1000.0}]
    }
    return [list [expr {$cost + $widening}] $own $range]
}

# The gates keep their cells from repair, and the tree's buffers may too.
proc untouched {inst script} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    uplevel 1 $script
    $inst setDoNotTouch $kept
}

proc eco_choice {name kind value} {
    set gate [[ord::get_db_block] findInst $name]
    set driver [[driver_of [[$gate findITerm CLK] getNet]] getInst]
    untouched $gate {
        untouched $driver {
            set_choice $name $kind $value
        }
    }
}

proc swap_cell {inst master} {
    if {[[$inst getMaster] getName] ne $master} {
        untouched $inst {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
}

proc gate_line {name figures} {
    set inst [[ord::get_db_block] findInst $name]
    set label [expr {$inst eq "NULL" ? $name : [plain_name $inst]}]
    lassign $figures late_low late_high early_low early_high
    return [format "%-58s %8.1f %8.1f %8.1f %8.1f" $label $late_low $late_high $early_low $early_high]
}

# CLOCK SLEW AT TT
# Sign-off measures the clock slew at TT on an extraction that the layout tool's does not match, so
# each routed round is measured in OpenROAD (flow/clock_slew.tcl) and compared with the layout that
# the stage started from (flow/clock_slew.py). A gate whose new hanging raises the worst slew at its
# registers, or puts more of them over the limit, ends the attempt, and that choice is barred in the
# next one.
proc measure_slew {tag} {
    set def $::dir/$tag.def
    set tsv $::dir/$tag.slew.tsv
    file delete $tsv
    write_def $def
    set log $::dir/$tag.slew.log
    if {[catch {exec env SLEW_DEF=$def SLEW_TSV=$tsv openroad -no_splash -threads $::env(THREADS) -exit \
        $::flow_dir/clock_slew.tcl >& $log} message]} {
        error "the clock slew session of $tag failed: $message"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {[regexp -line {^(\[ERROR.*|Error.*)$} $text -> line] || ![file exists $tsv]} {
        error "the clock slew session of $tag failed, see $log"
    }
    return $tsv
}

proc compare_slew {before after} {
    # The comparison exits 1 on a refusal, which is its verdict and no failure of the session.
    if {[catch {exec python3 $::flow_dir/clock_slew.py --before $before --after $after \
        --limit $::env(CLOCK_SLEW_LIMIT) 2>@1} output options]} {
        lassign [dict get $options -errorcode] kind process code
        if {$kind ne "CHILDSTATUS" || $code != 1} {
            error "the clock slew comparison failed: $output"
        }
        set output [regsub {\nchild process exited abnormally$} $output {}]
    }
    puts $::report ""
    puts $::report $output
    puts $output
    set verdict [lindex [split [string trim $output] \n] end]
    if {$verdict ni {PASS FAIL}} {
        error "the clock slew comparison gave no verdict: $output"
    }
    set refused {}
    foreach line [split $output \n] {
        if {[regexp {^REFUSED (\S+)$} $line -> name]} {
            lappend refused $name
        }
    }
    return [list $verdict $refused]
}

# Whether a cell that was swapped in place still fits its row there, clear of every other cell and
# blockage, with fill taken out.
proc stands_free {inst} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    set in_row 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area yMin] == $bottom && [$area xMin] <= $left && [$area xMax] >= $right} {
            set in_row 1
            break
        }
    }
    if {!$in_row} {
        return 0
    }
    foreach other [$block getInsts] {
        set area [$other getBBox]
        if {$other ne $inst && [$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
            return 0
        }
    }
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
            return 0
        }
    }
    return 1
}

# Bars the present choice of each refused gate, its net and cell where they changed and else its
# net's driver cell, and ends the attempt.
proc refuse {names} {
    set handle [open $::dir/refused.txt a]
    foreach name $names {
        set hang [current_choice $name hang]
        if {$hang ne [dict get $::start_hang $name]} {
            puts $handle [join [list $name $hang] \t]
        } else {
            puts $handle [join [list $name [current_choice $name driver]] \t]
        }
    }
    close $handle
    attempt_status refused
    exit
}

# Applies the given hangings and cells and routes the nets of the changed cells again, with the nets
# that the gates leave. Fill must be out. A changed cell that still fits where it stands stays there,
# because the legalizer moved a resized gate 3.6 um from a place that was free and so lengthened its
# output net. Only the others are legalized, with every other cell locked.
proc route_changes {tag gate_edits buffer_edits} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set touched [dict create]
    set changed [dict create]
    set before [dict create]
    foreach name [concat [dict keys $gate_edits] [dict keys $buffer_edits]] {
        set inst [$block findInst $name]
        dict set before $name [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict for {name choice} $gate_edits {
        dict set touched [[[[$block findInst $name] findITerm CLK] getNet] getName] 1
        eco_choice $name hang $choice
        dict set changed $name 1
        puts $::report [format "%s: %s on %s as %s" $tag [plain_name [$block findInst $name]] {*}$choice]
    }
    dict for {name cell} $buffer_edits {
        set inst [$block findInst $name]
        puts $::report [format "%s: %s from %s to %s" $tag [plain_name $inst] [[$inst getMaster] getName] $cell]
        swap_cell $inst $cell
        dict set changed $name 1
    }
    set to_place [dict create]
    dict for {name flag} $changed {
        set inst [$block findInst $name]
        if {![stands_free $inst]} {
            dict set to_place $name 1
            puts $::report "$tag: [plain_name $inst] does not fit where it stands"
        }
    }
    if {[dict size $to_place]} {
        set start_status [dict create]
        foreach inst [$block getInsts] {
            dict set start_status [$inst getName] [$inst getPlacementStatus]
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $to_place [$inst getName]]} {
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        foreach inst [$block getInsts] {
            if {[dict exists $start_status [$inst getName]]} {
                $inst setPlacementStatus [dict get $start_status [$inst getName]]
            }
        }
    }
    check_placement -verbose
    global_connect

    # A gate that kept its cell and its place keeps the wires of its output, and only its old and
    # new clock nets are routed again. Every net of any other changed cell is routed again.
    dict for {name flag} $changed {
        set inst [$block findInst $name]
        if {[dict exists $gate_edits $name] && [list [$inst getLocation] [[$inst getMaster] getName]] eq [dict get $before $name]} {
            dict set touched [[[$inst findITerm CLK] getNet] getName] 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    dict for {name flag} $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set file_tag [string map {" " _} [string tolower $tag]]
    global_route -end_incremental -congestion_report_file $::dir/congestion_$file_tag.rpt
    detailed_route -output_drc $::dir/drc_$file_tag.rpt -droute_end_iter 64 -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

# ROUNDS
set report [open $dir/local_gate_eco.rpt w]
puts $report "Local gates against their lanes on extracted routes: rise arrivals in ps, late for SS and early for FF."
puts $report [format "Gates more than %.1f ps outside their lane's range are hung again." $bound]
dict for {name choices} $banned {
    foreach choice $choices {
        puts $report "Refused in an earlier attempt: [string map {\\ {}} $name] $choice"
    }
}
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set changed_rounds 0
set start_hang [dict create]
foreach entry $::local_gates {
    set name [lindex $entry 0]
    dict set start_hang $name [current_choice $name hang]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_buffer $inst]} {
        dict set start_cells [$inst getName] [[$inst getMaster] getName]
    }
}
set start_slew $dir/start.slew.tsv
if {![file exists $start_slew]} {
    set start_slew [measure_slew start]
}
set ::extracted [measure_extracted]
set ::start_ports [port_spread]
puts $report [format "%d clk_core port registers, spread %.1f ps late and %.1f ps early, which no round may widen." \
    [tcl::mathop::+ {*}[lmap {lane pins} $::port_registers {llength $pins}]] {*}$::start_ports]
report_slack local_gate_eco/start
for {set round 1} {$round <= $rounds + 1} {incr round} {
    set ::latest -Inf
    dict for {lane others} $::lane_others {
        set ::latest [expr {max($::latest, [lindex [dict get $::extracted lane$lane] 1])}]
    }
    set targets [dict create]
    set worst 0.0
    puts $report ""
    puts $report "MEASURED BEFORE ROUND $round"
    puts $report [format "%-58s %8s %8s %8s %8s %8s" "gate or lane" late_min late_max early_min early_max out_ps]
    dict for {lane others} $::lane_others {
        puts $report [gate_line lane$lane [dict get $::extracted lane$lane]]
    }
    foreach entry $::local_gates {
        lassign $entry name lane
        set out [outside_of [dict get $::extracted $name] [dict get $::extracted lane$lane]]
        set worst [expr {max($worst, $out)}]
        puts $report [format "%s %8.1f" [gate_line $name [dict get $::extracted $name]] $out]
        if {$out > $bound} {
            dict lappend targets $lane $name
        }
    }
    puts $report [format "port-register spread %.1f ps late, %.1f ps early" {*}[port_spread]]
    puts $report [format "worst %.1f ps, %d gates beyond %.1f ps" $worst \
        [tcl::mathop::+ 0 {*}[lmap {lane names} $targets {llength $names}]] $bound]
    if {$round > $rounds || [dict size $targets] == 0} {
        break
    }

    # SEARCH
    # One gate of every lane at a time, first its net and cell, then the cell of its net's driver,
    # as in the clock tree stage. The gate's present choice is kept unless another costs 0.5 ps less.
    set ::start_estimate [measure_estimated]
    set original [dict create]
    dict for {lane names} $targets {
        foreach name $names {
            dict set original $name [current_choice $name hang]
        }
    }
    set buffer_cells [dict create]
    foreach inst [$block getInsts] {
        if {[is_buffer $inst]} {
            dict set buffer_cells [$inst getName] [[$inst getMaster] getName]
        }
    }
    puts $report ""
    puts $report [format "%-5s %-58s %-6s %-50s %9s" round gate kind "choice tried" cost_ps]
    set slots [tcl::mathfunc::max {*}[lmap {lane names} $targets {llength $names}]]
    for {set slot 0} {$slot < $slots} {incr slot} {
        foreach kind {hang driver} {
            set options [dict create]
            dict for {lane names} $targets {
                set name [lindex $names $slot]
                if {$name ne {}} {
                    set present [current_choice $name $kind]
                    set others [lmap value [lsearch -all -inline -not -exact [choices $name $kind $nets] $present] {
                        if {[dict exists $banned $name] && $value in [dict get $banned $name]} continue
                        set value
                    }]
                    dict set options $name [concat [list $present] $others]
                }
            }
            set count [tcl::mathfunc::max {*}[lmap {name values} $options {llength $values}]]
            set best [dict create]
            for {set index 0} {$index < $count} {incr index} {
                dict for {name values} $options {
                    set value [lindex $values $index]
                    if {$value ne {}} {
                        eco_choice $name $kind $value
                    }
                }
                set estimate [measure_estimated]
                dict for {name values} $options {
                    set value [lindex $values $index]
                    if {$value eq {}} {
                        continue
                    }
                    set cost [lindex [eco_cost $name $estimate] 0]
                    puts $report [format "%-5d %-58s %-6s %-50s %9.1f" $round [plain_name [$block findInst $name]] $kind \
                        $value $cost]
                    if {$index == 0 || $cost < [lindex [dict get $best $name] 1] - 0.5} {
                        dict set best $name [list $value $cost]
                    }
                }
            }
            dict for {name choice} $best {
                eco_choice $name $kind [lindex $choice 0]
            }
        }
    }

    # EDITS
    # The chosen state is noted and the gates and buffers are set back, so that the incremental global
    # route sees exactly the edits. Fill is taken out before the first.
    set chosen_gates [dict create]
    dict for {name choice} $original {
        set now [current_choice $name hang]
        if {$now ne $choice} {
            dict set chosen_gates $name $now
        }
        eco_choice $name hang $choice
    }
    set chosen_buffers [dict create]
    dict for {name cell} $buffer_cells {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $cell} {
            dict set chosen_buffers $name [[$inst getMaster] getName]
            swap_cell $inst $cell
        }
    }
    if {[dict size $chosen_gates] + [dict size $chosen_buffers] == 0} {
        puts $report "No choice brings a gate closer to its lane."
        break
    }
    if {$changed_rounds == 0} {
        remove_fillers
    }
    puts $report ""
    route_changes "ROUND $round" $chosen_gates $chosen_buffers

    # A gate whose registers the round left with a higher clock slew ends the attempt, and its new
    # net and cell, or its net's new driver cell, are barred in the next.
    lassign [compare_slew $start_slew [measure_slew round_$round]] verdict refused
    if {[llength $refused]} {
        close $report
        refuse $refused
    } elseif {$verdict ne "PASS"} {
        error "round $round raised the clock slew at a gate that it did not move, see $dir/local_gate_eco.rpt"
    }
    incr changed_rounds
    set ::extracted [measure_extracted]
}
close $report
report_slack local_gate_eco/hung

# REPAIR ON EXTRACTED WIRES
# The repair's legalizer moved a gate that stood where it fitted by 1.5 um, and its output net was
# routed again with 9 ps more slew, so the local gates are locked through the repair.
if {$changed_rounds > 0} {
    set gate_status [dict create]
    foreach entry $::local_gates {
        set inst [$block findInst [lindex $entry 0]]
        dict set gate_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    repair_on_routes -setup_margin 0 -hold_margin $::env(HOLD_MARGIN) -extract_args [list -for_timing -ext_model_file $rules] \
        -route_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
    dict for {name status} $gate_status {
        [$block findInst $name] setPlacementStatus $status
    }
    filler_placement [env_list FILL_CELLS]
    global_connect
    extract_parasitics -for_timing -ext_model_file $rules
    read_modes
}
report_slack local_gate_eco/repaired
report_clock_tree local_gate_eco/repaired

# The repaired layout is held to the same rule, and to the worst slew and the count over the limit
# of the layout that the stage started from. A gate that the repair leaves refused ends the attempt
# as a round does.
set report [open $dir/clock_slew.rpt w]
lassign [compare_slew $start_slew [measure_slew repaired]] verdict refused
close $report
if {[llength $refused]} {
    refuse $refused
} elseif {$verdict ne "PASS"} {
    error "the stage raised the clock slew at TT at a gate that it did not move, see $dir/clock_slew.rpt"
}

# CHECKS
proc count_violations {file} {
    detailed_route -check_only -output_drc $file
    if {![file exists $file]} {
        error "the router wrote no report to $file"
    }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}
check_placement -verbose
set violations [count_violations $dir/drc_check.rpt]
set antennas [check_antennas -report_file $dir/antenna.rpt]
set wiring_faults [check_wiring]
set summary [open $dir/route.rpt w]
puts $summary "rounds_changed $changed_rounds"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $wiring_faults"
close $summary

save_stage local_gate_eco
attempt_status saved
