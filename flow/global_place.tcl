source [file dirname [info script]]/setup.tcl

load_stage scan_swap
set_dont_use [env_list LAYOUT_DONT_USE]

# CONTROL SPINE
# Units of the control region that the placer would pull toward the middle of the band, such as the
# self-test controller, are kept in the control spine, the strip west of the macro band. The band is
# found from its full-height macro blockages.
set block [ord::get_db_block]
set core [$block getCoreArea]
set members {}
foreach inst [$block getInsts] {
    foreach pattern [env_list SPINE_UNITS] {
        if {[string match $pattern [$inst getName]]} {
            lappend members $inst
            break
        }
    }
}
if {[llength $members]} {
    set band_low {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
            if {$band_low eq "" || [$box xMin] < $band_low} {
                set band_low [$box xMin]
            }
        }
    }
    if {$band_low eq ""} {
        error "no full-height macro blockage found"
    }
    set spine_low [expr {$band_low - [dbu $::env(SPINE_WIDTH)]}]
    set region [odb::dbRegion_create $block control_spine]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $spine_low [$core yMin] $band_low [$core yMax]
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "%d cells of %s kept in the control spine, x %.2f-%.2f" [llength $members] \
        [env_list SPINE_UNITS] [um $spine_low] [um $band_low]]
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source [file dirname [info script]]/report.tcl
report_stage global_place
save_stage global_place
