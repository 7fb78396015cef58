set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set stripe [expr {$core_height / $lanes}]
set halo $::env(MACRO_HALO)
set row_height [um [[find_site $::env(PLACE_SITE)] getHeight]]

# MACROS BY LANE
array unset lane_macros
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name $inst]
    if {![regexp $::env(LANE_NAME_PATTERN) $name -> lane] || $lane >= $lanes} {
        error "macro $name belongs to no lane"
    }
    lappend lane_macros($lane,[[$inst getMaster] getName]) $name
}

set cal_master [$db findMaster $::env(CAL_MACRO)]
set look_master [$db findMaster $::env(LOOKAHEAD_MACRO)]
set cal_width [um [$cal_master getWidth]]
set cal_height [um [$cal_master getHeight]]
set look_width [um [$look_master getWidth]]
set look_height [um [$look_master getHeight]]

# COLUMN CHECK
# A band column holds one calibration macro of every lane. The height left over is shared evenly
# over the gaps between the macros and the two core edges, and macros may abut because they have
# no pins on their north and south edges.
set column_slack [expr {$core_height - $lanes * $cal_height}]
puts [format "core height %.3f um, stripe %.3f um, column slack %.3f um" $core_height $stripe $column_slack]
if {$column_slack < 0} {
    error [format "core height %.3f um cannot hold a column of %d macros of %.2f um" \
        $core_height $lanes $cal_height]
}
set gap [expr {$column_slack / ($lanes + 1)}]
puts [format "gap between column macros and at the core edges %.3f um" $gap]
if {$look_height + 2 * $halo > $stripe} {
    error [format "stripe of %.2f um cannot hold a %.2f um look-ahead macro and two %.2f um halos" \
        $stripe $look_height $halo]
}

# CALIBRATION BAND
# Each pair of columns faces its pins (west edge at R0) across one channel: MY, channel, R0.
# The pairs meet on their pinless edges, two halos apart.
set channel $::env(CAL_CHANNEL)
set band_width [expr {4 * $cal_width + 2 * $channel + 2 * $halo}]
set band_x [expr {$core_x + ($core_width - $band_width) * (1.0 - $::env(CAL_EAST_SHARE))}]
set columns [list \
    [list 0.0 MY] \
    [list [expr {$cal_width + $channel}] R0] \
    [list [expr {2 * $cal_width + $channel + 2 * $halo}] MY] \
    [list [expr {3 * $cal_width + 2 * $channel + 2 * $halo}] R0]]
puts [format "band from x %.3f to %.3f um" $band_x [expr {$band_x + $band_width}]]

set look_x [expr {$core_x + $::env(LOOKAHEAD_X_SHARE) * ($band_x - $core_x)}]
if {$look_x - $halo < $core_x || $look_x + $look_width + 2 * $halo > $band_x} {
    error "look-ahead macro does not fit west of the calibration band"
}

proc stripe_floor {y} {
    return [expr {floor($y / $::row_height) * $::row_height}]
}

for {set lane 0} {$lane < $lanes} {incr lane} {
    set stripe_y [expr {$core_y + $lane * $stripe}]
    set cal_names [lsort -dictionary [lindex [array get lane_macros $lane,$::env(CAL_MACRO)] 1]]
    set look_names [lindex [array get lane_macros $lane,$::env(LOOKAHEAD_MACRO)] 1]
    if {[llength $cal_names] != 4 || [llength $look_names] != 1} {
        error "lane $lane has [llength $cal_names] calibration and [llength $look_names] look-ahead macros"
    }

    set cal_y [expr {$core_y + ($lane + 1) * $gap + $lane * $cal_height}]
    foreach name $cal_names column $columns {
        lassign $column offset orient
        place_macro -macro_name $name -location [list [expr {$band_x + $offset}] $cal_y] -orientation $orient
    }

    set look_y [expr {$core_y + [stripe_floor [expr {$stripe_y - $core_y + ($stripe - $look_height) / 2}]]}]
    place_macro -macro_name [lindex $look_names 0] -location [list $look_x $look_y] -orientation R0
}

# HALOS AND GRID
# Calibration macros keep their halo on the pin and channel edges only. The look-ahead macros stand
# among the lane logic and keep it on every side.
set grid [[$db getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "macro [plain_name $inst] is off the manufacturing grid"
    }
    set vertical [expr {[[$inst getMaster] getName] eq $::env(CAL_MACRO) ? 0.0 : $halo}]
    odb::dbBox_create $inst [dbu $halo] [dbu $vertical] [dbu $halo] [dbu $vertical]
    $inst setPlacementStatus FIRM
}

# COLUMN KEEP-OUTS
# A column and its two halos become a hard placement blockage over the full core height, so the
# gaps between the macros take no cells. The rows there are cut, so no tap or filler lands in a gap.
set column_boxes {}
foreach column $columns {
    set low [expr {$band_x + [lindex $column 0] - $halo}]
    set high [expr {$band_x + [lindex $column 0] + $cal_width + $halo}]
    lappend column_boxes [list [dbu $low] [dbu $high]]
    odb::dbBlockage_create $block [dbu $low] [$core yMin] [dbu $high] [$core yMax]
}

set site [find_site $::env(PLACE_SITE)]
set site_width [$site getWidth]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach column $column_boxes {
        lassign $column low high
        set kept {}
        foreach piece $pieces {
            lassign $piece start end
            if {$high <= $start || $low >= $end} {
                lappend kept $piece
                continue
            }
            if {$low > $start} {
                lappend kept [list $start $low]
            }
            if {$high < $end} {
                lappend kept [list $high $end]
            }
        }
        set pieces $kept
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
        continue
    }

    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece start end
        set start [expr {int(ceil(double($start - [$core xMin]) / $site_width)) * $site_width + [$core xMin]}]
        set sites [expr {($end - $start) / $site_width}]
        if {$sites < 1} {
            continue
        }
        odb::dbRow_create $block ${name}_[incr index] $site $start $y $orient HORIZONTAL $sites $site_width
    }
    incr cut
}
puts "cut $cut rows at the band columns"
