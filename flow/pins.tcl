set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y [um [$core yMin]]
set stripe [expr {[um [$core dy]] / $lanes}]

# PORTS BY EDGE
set north_ports {hclk hresetn hsel haddr htrans hwrite hsize hwdata hready hrdata hreadyout hresp
                 scan_en scan_mode scan_in scan_out}
set south_west_ports {clk_core rst_core_n clk_scan}
set south_spine_ports {rail_code rail_clk}
array unset edge_group
foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {![regexp {^([a-z_]+)(?:\[([0-9]+)\])?$} $name -> base index]} {
        error "port $name has an unexpected name"
    }
    switch -- $base {
        bb_i - bb_q { set group west,[expr {$index / 16}] }
        bb_valid { set group west,$index }
        ph_a - ph_b { set group east,[expr {$index / 16}] }
        ph_valid { set group east,$index }
        default {
            if {$base in $north_ports} {
                set group north
            } elseif {$base in $south_west_ports} {
                set group south_west
            } elseif {$base in $south_spine_ports} {
                set group south_spine
            } else {
                error "port $name has no edge"
            }
        }
    }
    lappend edge_group($group) $name
}

# LANE PORTS
# Keep a pin pitch clear of each stripe boundary so neighbouring lanes never share a slot.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set low [expr {$core_y + $lane * $stripe + 1.0}]
    set high [expr {$core_y + ($lane + 1) * $stripe - 1.0}]
    set_io_pin_constraint -pin_names $edge_group(west,$lane) -region left:$low-$high
    set_io_pin_constraint -pin_names $edge_group(east,$lane) -region right:$low-$high
}

# SOUTH AND NORTH
# clk_core enters at the southwest corner, where the chip clock arrives. The control spine runs the
# full height west of the calibration band: the rail code leaves below its south end and the bus and
# scan pins stand over the west region, so no north pin lies over a macro column.
set corner_x [expr {[um [$core xMin]] + 0.5}]
place_pin -pin_name clk_core -layer $::env(PIN_LAYER_VERTICAL) -location [list $corner_x 0] -force_to_die_boundary
set others [lsearch -all -inline -not -exact $edge_group(south_west) clk_core]
set_io_pin_constraint -pin_names $others -region bottom:[expr {$corner_x + 1.0}]-[expr {$corner_x + 12.0}]
set spine_east [expr {$band_x - $::env(MACRO_HALO)}]
set spine_west [expr {$spine_east - $::env(SPINE_WIDTH)}]
# A pin placed on the end of its region reaches half its width past it, so release 2.0 keeps the pins
# that much inside the spine and west of the band. The 1.0 floorplan keeps its regions as released.
set clearance [expr {[info exists ::env(PIN_CLEARANCE)] && $::env(PIN_CLEARANCE) ne "" ? $::env(PIN_CLEARANCE) : 0.0}]
set_io_pin_constraint -pin_names $edge_group(south_spine) \
    -region bottom:[expr {$spine_west + $clearance}]-[expr {$spine_east - $clearance}]
set_io_pin_constraint -pin_names $edge_group(north) -region top:[expr {$corner_x + 1.0}]-[expr {$spine_east - $clearance}]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
