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

set pitch $::env(STRAP_PITCH)
set top_width $::env(TOP_STRAP_WIDTH)
set top_pitch $::env(TOP_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
# M6 and M8 run the same way, so sparse M7 straps carry the current up between them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing 1.0 -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing 1.0 -pitch $top_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the deck's cut spacing on V6 and V8, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The grid's halo stays inside the rows' keep-out, so the core straps still reach the rails beside each macro.
set grid_halo [expr {$halo / 2}]
# The macros' supply pins are horizontal M4 bars, so M5 straps cross each macro and join the core's M6.
define_pdn_grid -name macros -macro -cells $::env(CAL_MACRO) \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The look-ahead macro draws its current through a 6 um wide pin field that lies between the M7 straps.
# Dense M5 straps keep the M4 bars short, and two M7 pairs over the macro lift the current to M8 directly.
define_pdn_grid -name lookahead -macro -cells $::env(LOOKAHEAD_MACRO) \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -voltage_domains CORE
add_pdn_stripe -grid lookahead -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid lookahead -layer M7 -width 0.544 -spacing 0.448 -pitch 4.0 -offset 1.5
add_pdn_connect -grid lookahead -layers {M4 M5}
add_pdn_connect -grid lookahead -layers {M5 M6}
add_pdn_connect -grid lookahead -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lookahead -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
