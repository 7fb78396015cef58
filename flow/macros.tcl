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

# STRIPE CHECK
foreach height [list $cal_height $look_height] {
    if {$height + 2 * $halo > $stripe} {
        error [format "stripe of %.2f um cannot hold a %.2f um macro and two %.2f um halos" $stripe $height $halo]
    }
}

# CALIBRATION BAND
# Each pair faces its pins (west edge at R0) across one channel: MY, channel, R0.
# The pairs meet on their pinless edges, two halos apart.
set channel $::env(CAL_CHANNEL)
set band_width [expr {4 * $cal_width + 2 * $channel + 2 * $halo}]
set band_x [expr {$core_x + ($core_width - $band_width) * (1.0 - $::env(CAL_EAST_SHARE))}]
set slots [list \
    [list 0.0 MY] \
    [list [expr {$cal_width + $channel}] R0] \
    [list [expr {2 * $cal_width + $channel + 2 * $halo}] MY] \
    [list [expr {3 * $cal_width + 2 * $channel + 2 * $halo}] R0]]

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

    set cal_y [expr {$core_y + [stripe_floor [expr {$stripe_y - $core_y + ($stripe - $cal_height) / 2}]]}]
    foreach name $cal_names slot $slots {
        lassign $slot offset orient
        place_macro -macro_name $name -location [list [expr {$band_x + $offset}] $cal_y] -orientation $orient
    }

    set look_y [expr {$core_y + [stripe_floor [expr {$stripe_y - $core_y + ($stripe - $look_height) / 2}]]}]
    place_macro -macro_name [lindex $look_names 0] -location [list $look_x $look_y] -orientation R0
}

# HALOS AND GRID

set grid [[$db getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "macro [plain_name $inst] is off the manufacturing grid"
    }
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
    $inst setPlacementStatus FIRM
}
