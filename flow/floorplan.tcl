source [file dirname [info script]]/setup.tcl

read_views
read_physical
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# CORE SIZE
# The core is sized for the netlist after scan replacement, so every flop counts at the area of its scan twin.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set scan_swaps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[string match $::env(SCAN_FLOP_PATTERN) $name]} {
        set twin [$db findMaster [regsub {^DFFHQN} $name SDFH]]
        if {$twin == "NULL"} {
            error "no scan twin for $name"
        }
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        incr scan_swaps
    }
    set cell_area [expr {$cell_area + $area}]
}

set site [find_site $::env(PLACE_SITE)]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set target_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set aspect $::env(CORE_ASPECT)

# Stripes hold whole rows, so the height is rounded to LANES rows and the width follows it.
set height_step [expr {$row_height * $lanes}]
set core_height [expr {round(sqrt($target_area * $aspect) / $height_step) * $height_step}]
set core_width [expr {round($core_height / $aspect / $site_width) * $site_width}]
set margin_x [expr {ceil($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / $row_height) * $row_height}]

# DIE FLOOR
# Where the nearest step leaves the die under DIE_AREA_MIN, the next step up is taken, which moves
# the starting utilization by less than the rule's rounding.
if {[info exists ::env(DIE_AREA_MIN)] && $::env(DIE_AREA_MIN) ne ""} {
    while {($core_width + 2 * $margin_x) * ($core_height + 2 * $margin_y) < $::env(DIE_AREA_MIN)} {
        set core_height [expr {$core_height + $height_step}]
        set core_width [expr {round($core_height / $aspect / $site_width) * $site_width}]
    }
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

file mkdir $build_dir/floorplan
set report [open $build_dir/floorplan/outline.rpt w]
puts $report [format "lanes %d" $lanes]
puts $report [format "cell_area_after_scan_um2 %.3f" $cell_area]
puts $report [format "scan_swaps %d" $scan_swaps]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "die_width_um %.3f" $die_width]
puts $report [format "die_height_um %.3f" $die_height]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect %.4f" [expr {$core_height / $core_width}]]
close $report

source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/pins.tcl

save_stage floorplan
