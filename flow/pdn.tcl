source [file dirname [info script]]/setup.tcl

load_stage floorplan
set block [ord::get_db_block]

# TAPS
# The halo cuts the rows around every macro, which keeps cells out of the keep-out.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAPCELL) \
    -endcap_master $::env(TAPCELL) \
    -halo_width_x $halo -halo_width_y $halo

# Short rows beside a macro can be left without a tap, so every row without one gets one at its west end.
set tap_master [[ord::get_db] findMaster $::env(TAPCELL)]
set tapped [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {!$covered} {
        set inst [odb::dbInst_create $block $tap_master TAP_ROW_[incr added]]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus LOCKED
    }
}
puts "added $added taps in rows without one"

# GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP STRAP PLACES
# The M7, M8 and M9 straps are placed from the look-ahead macros, which draw the densest current.
# M9 and M7 put a VSS and a VDD strap on either side of the macros' center column, and the M8 pitch
# divides the lane height, so a pair of M8 straps crosses the middle of every look-ahead macro.
set top_width $::env(TOP_STRAP_WIDTH)
set top_spacing 1.0
set top_half [expr {($top_width + $top_spacing) / 2}]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set look_x {}
set look_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LOOKAHEAD_MACRO)} {
        set box [$inst getBBox]
        lappend look_x [expr {[um [$box xMin]] + [um [$box dx]] / 2}]
        lappend look_y [expr {[um [$box yMin]] + [um [$box dy]] / 2}]
    }
}
set look_y [lsort -real $look_y]
if {[llength $look_y] != $lanes || [llength [lsort -unique $look_x]] != 1} {
    error "expected $lanes look-ahead macros in one column, found x [lsort -unique $look_x]"
}
set look_x [lindex $look_x 0]

proc snap {microns} {
    set grid [um [[ord::get_db_tech] getManufacturingGrid]]
    return [expr {round($microns / $grid) * $grid}]
}

set top_pitch $::env(TOP_STRAP_PITCH)
set column_offset [snap [expr {fmod($look_x - $top_half - $core_x, $top_pitch)}]]
set lane_pitch [expr {([lindex $look_y end] - [lindex $look_y 0]) / ($lanes - 1)}]
set row_pitch [snap [expr {$lane_pitch / round($lane_pitch / $top_pitch)}]]
set row_offset [snap [expr {fmod([lindex $look_y 0] - $top_half - $core_y, $row_pitch)}]]
puts [format "top straps: columns at %.3f + k * %.3f um, rows at %.3f + k * %.3f um" \
    [expr {$core_x + $column_offset}] $top_pitch [expr {$core_y + $row_offset}] $row_pitch]

# CORE GRID
set pitch $::env(STRAP_PITCH)
set m7_width 0.544
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Rows end at the macros' halo, up to a strap pitch from the next M5 strap, and clock buffers sit at
# those row ends. M5 straps at half the M6 pitch keep every rail end within 2.7 um of a via.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(RAIL_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
# Each M7 strap lies under the M9 strap of its net, so the current climbs M7, M8 and M9 at one crossing.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {2 * $top_half - $m7_width}] \
    -pitch $top_pitch -offset $column_offset
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $row_pitch -offset $row_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $column_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the deck's cut spacing on V6 and V8, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# CALIBRATION RAMS
# The grid's halo stays inside the rows' keep-out, so the core straps still reach the rails beside each macro.
set grid_halo [expr {$halo / 2}]
# The macros' supply pins are horizontal M4 bars, so M5 straps cross each macro and join the core's M6.
define_pdn_grid -name macros -macro -cells $::env(CAL_MACRO) \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# LOOK-AHEAD MACROS
# The solver draws each M4 supply bar's current at the middle of the bar, so one M5 strap of each net
# sits 0.096 um from the macro's center column. Dense M6 straps keep the M5 runs and the current per
# M5 to M6 via small, and the core M7 straps above carry it up.
set look_width [um [[[ord::get_db] findMaster $::env(LOOKAHEAD_MACRO)] getWidth]]
set look_m5_pitch 1.08
set look_m5_offset [snap [expr {fmod($look_width / 2 - 0.096, $look_m5_pitch)}]]
define_pdn_grid -name lookahead -macro -cells $::env(LOOKAHEAD_MACRO) \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -voltage_domains CORE
add_pdn_stripe -grid lookahead -layer M5 -width 0.12 -spacing 0.072 -pitch $look_m5_pitch -offset $look_m5_offset
add_pdn_stripe -grid lookahead -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(LOOKAHEAD_M6_PITCH) -offset 0.5
add_pdn_connect -grid lookahead -layers {M4 M5}
add_pdn_connect -grid lookahead -layers {M5 M6}
add_pdn_connect -grid lookahead -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
