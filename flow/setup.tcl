set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set lanes $::env(LANES)

proc env_list {name} {
    return [string trim $::env($name)]
}

# The tool's own repair commands (repair_case_port_nets, repair_on_routes).
source $::env(LAYOUT_TOOL_TCL)

# CASE PORT TREES
# Timing repair sees no path through a port that case analysis holds in both modes (scan_mode), so
# it may size that port's buffer tree down to the smallest cells after the design repair has sized
# it for slew: release 2.0's derivative came out with an INVx1 driving 9 loads 60 um away (0.38 ns
# at SS). The buffers and inverters of the trees of the ports named in CASE_PORT_TREES are kept
# from later repairs once the design repair has built them, and released (hold 0) while the port
# buffers are put in. Release 1.x names none.
proc hold_case_port_trees {{hold 1}} {
    if {![info exists ::env(CASE_PORT_TREES)] || [env_list CASE_PORT_TREES] eq ""} {
        return
    }
    set block [ord::get_db_block]
    set held 0
    foreach port [env_list CASE_PORT_TREES] {
        set front [list [[$block findBTerm $port] getNet]]
        while {[llength $front] > 0} {
            set net [lindex $front 0]
            set front [lrange $front 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    continue
                }
                # Only cells that this procedure holds are released again; instantiated cells such as
                # the clock multiplexers' select inverters keep their own setting.
                set mark [odb::dbBoolProperty_find $inst case_port_tree]
                if {$hold && ![$inst isDoNotTouch]} {
                    $inst setDoNotTouch 1
                    if {$mark eq "NULL"} {
                        odb::dbBoolProperty_create $inst case_port_tree 1
                    }
                    incr held
                } elseif {!$hold && $mark ne "NULL" && [$inst isDoNotTouch]} {
                    $inst setDoNotTouch 0
                    incr held
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend front [$out getNet]
                    }
                }
            }
        }
    }
    puts "case port trees: $held buffers and inverters [expr {$hold ? {kept from} : {released to}}] repair"
}

# The trees of the CASE_PORT_TREES ports are repaired for slew with a margin, on whatever parasitics
# are estimated, and kept from timing repair again. Repair finds no slew on a net that case analysis
# holds constant, so the case values are lifted in both modes for the repair and the constraints are
# read again after it. The root multiplexers' selects reach two corners of the die, so the margin
# covers what the routes add to those long nets.
proc repair_case_port_trees {margin} {
    if {![info exists ::env(CASE_PORT_TREES)] || [env_list CASE_PORT_TREES] eq ""} {
        return
    }
    hold_case_port_trees 0
    foreach mode {shift func} {
        set_mode $mode
        foreach port [env_list CASE_PORT_TREES] {
            unset_case_analysis [get_ports $port]
        }
    }
    repair_case_port_nets -slew_margin $margin
    read_modes
    hold_case_port_trees
}

proc read_views {} {
    foreach lib [env_list LIB_FILES] {
        read_liberty $lib
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat [env_list SC_LEFS] [env_list MACRO_LEFS]] {
        read_lef $lef
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    # M8 and M9 carry only supply straps, but the platform gives them no resistance.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# Every stage after the floorplan starts from the database of the stage before.
proc load_stage {stage} {
    read_views
    read_db $::build_dir/$stage/$::design.odb
    read_constraints
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db $::build_dir/$stage/$::design.odb
    write_def $::build_dir/$stage/$::design.def
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site != "NULL"} {
            return $site
        }
    }
    error "site $name is in no library"
}
