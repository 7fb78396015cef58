proc is_physical {inst} {
    set master [$inst getMaster]
    return [expr {[$master isFiller] || [string match TAPCELL* [$master getName]]}]
}

# SPARE CELLS
# Regions are found from the macro blockages: the west region split into lane stripes, the control
# spine beside the band, each channel inside the band and the east strip. Each region gets spares in
# proportion to its share of the logic cells, in small clusters on a lattice so that every part of it
# has some near. The mix follows the design's own use of each function.
proc interval_gaps {intervals low high} {
    set gaps {}
    set edge $low
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        if {$start > $edge} {
            lappend gaps [list $edge $start]
        }
        set edge [expr {max($edge, $end)}]
    }
    if {$edge < $high} {
        lappend gaps [list $edge $high]
    }
    return $gaps
}

# Returns the spare cells and their ties. Cells in skip, such as those an ECO has just added, are
# not counted as logic.
proc place_spares {report_file skip} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set lanes $::lanes
    set spares {}
    set core [$block getCoreArea]
    set blocked {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
            lappend blocked [list [$box xMin] [$box xMax]]
        }
    }
    if {[llength $blocked] == 0} {
        error "no full-height macro blockage found"
    }
    set band_low [tcl::mathfunc::min {*}[lmap interval $blocked {lindex $interval 0}]]
    set band_high [tcl::mathfunc::max {*}[lmap interval $blocked {lindex $interval 1}]]
    set spine_low [expr {$band_low - [dbu $::env(SPINE_WIDTH)]}]
    set stripe [expr {([$core yMax] - [$core yMin]) / double($lanes)}]
    set regions {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend regions [list west$lane [$core xMin] [expr {round([$core yMin] + $lane * $stripe)}] \
            $spine_low [expr {round([$core yMin] + ($lane + 1) * $stripe)}]]
    }
    lappend regions [list spine $spine_low [$core yMin] $band_low [$core yMax]]
    set channel 0
    foreach gap [interval_gaps $blocked $band_low $band_high] {
        lassign $gap low high
        if {$high - $low >= [dbu 1.0]} {
            lappend regions [list channel$channel $low [$core yMin] $high [$core yMax]]
            incr channel
        }
    }
    lappend regions [list east $band_high [$core yMin] [$core xMax] [$core yMax]]

    # Design use of each spare function, counted over the placed logic.
    set families {
        nand2 NAND2x*      NAND2x1_ASAP7_75t_R
        nor2  NOR2x*       NOR2x1_ASAP7_75t_R
        inv   INVx*        INVx1_ASAP7_75t_R
        ao22  AO22x*       AO22x1_ASAP7_75t_R
        oa22  OA22x*       OA22x2_ASAP7_75t_R
        buf   BUFx*        BUFx2_ASAP7_75t_R
        flop  SDFHx*       SDFHx1_ASAP7_75t_R
    }
    set use [dict create]
    set region_cells [dict create]
    set logic_cells 0
    foreach inst [$block getInsts] {
        if {[is_physical $inst] || [[$inst getMaster] isBlock] || [lsearch -exact $skip $inst] >= 0} {
            continue
        }
        incr logic_cells
        set master [[$inst getMaster] getName]
        foreach {family pattern cell} $families {
            if {[string match $pattern $master]} {
                dict incr use $family
            }
        }
        lassign [$inst getLocation] x y
        foreach region $regions {
            lassign $region name low_x low_y high_x high_y
            if {$x >= $low_x && $x < $high_x && $y >= $low_y && $y < $high_y} {
                dict incr region_cells $name
                break
            }
        }
    }
    set family_total [tcl::mathop::+ {*}[dict values $use]]
    set spare_total [expr {round($::env(SPARE_SHARE) * $logic_cells)}]
    set spare_report [open $report_file w]
    puts $spare_report "logic cells $logic_cells, spare share $::env(SPARE_SHARE), spares $spare_total"
    foreach {family pattern cell} $families {
        puts $spare_report [format "use %-5s %6d %5.1f%%" $family [dict get $use $family] \
            [expr {100.0 * [dict get $use $family] / $family_total}]]
    }

    set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
    set cluster_size $::env(SPARE_CLUSTER_SIZE)
    foreach region $regions {
        lassign $region name low_x low_y high_x high_y
        set cells [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] : 0}]
        set count [expr {double($spare_total) * $cells / $logic_cells}]
        set group {}
        foreach {family pattern cell} $families {
            set number [expr {max(1, round($count * [dict get $use $family] / $family_total))}]
            for {set index 0} {$index < $number} {incr index} {
                lappend group [list $family $cell]
            }
        }
        # Clusters on a lattice of near-square cells over the region.
        set clusters [expr {int(ceil([llength $group] / double($cluster_size)))}]
        set width [expr {$high_x - $low_x}]
        set height [expr {$high_y - $low_y}]
        set columns [expr {max(1, round(sqrt($clusters * double($width) / $height)))}]
        set rows [expr {int(ceil($clusters / double($columns)))}]
        set placed_here [dict create]
        set number 0
        foreach spare $group {
            lassign $spare family cell
            set cluster [expr {$number / $cluster_size}]
            set x [expr {round($low_x + ($cluster % $columns + 0.5) * $width / $columns)}]
            set y [expr {round($low_y + ($cluster / $columns + 0.5) * $height / $rows)}]
            set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${name}_${family}_$number]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            # Every input of a spare is tied low, one tie cell to every four spares.
            if {$number % 4 == 0} {
                set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$number]
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block spare_${name}_low_$number]
                [$tie findITerm L] connect $tie_net
                lappend spares $tie
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend spares $inst
            dict incr placed_here $family
            incr number
        }
        puts $spare_report [format "region %-9s x %7.2f-%7.2f y %7.2f-%7.2f cells %6d spares %4d  %s" $name \
            [um $low_x] [um $high_x] [um $low_y] [um $high_y] $cells $number $placed_here]
    }
    close $spare_report

    # Combinational spares and their ties are kept from repair; flops stay free for the tree builder.
    foreach inst $spares {
        if {![string match *_flop_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    return $spares
}
