set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set lanes $::env(LANES)

proc env_list {name} {
    return [string trim $::env($name)]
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
