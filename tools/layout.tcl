# Repairs that the layout scripts take from the place-and-route tool's own commands, beyond
# OpenROAD's. flow/setup.tcl sources this file, named by LAYOUT_TOOL_TCL in tools.mk.

# Buffers the nets of ports under case analysis too (scan_en, scan_mode), which the plain repair
# leaves with all their loads.
proc repair_case_port_nets {args} {
    repair_design -case_ports {*}$args
}

# Setup and hold repair on the detailed routes, with extraction and rerouting of what it changes.
proc repair_on_routes {args} {
    repair_routed_timing {*}$args
}
