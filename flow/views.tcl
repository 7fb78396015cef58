source [file dirname [info script]]/setup.tcl

# One corner a session, because with several corners loaded the fast model takes the slow corner's
# clock-to-output. The slow session also writes the corner-free views.
set corner $::env(VIEW_CORNER)
set dir $::env(VIEWS_DIR)
file mkdir $dir

foreach lib [string map [list _SS_ _${corner}_] [env_list LIB_FILES]] {
    read_liberty $lib
}
read_db $build_dir/final/$design.odb

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $dir/$design.spef
if {$corner ne "SS"} {
    set spef $dir/$design.$corner.spef
}
write_spef $spef
read_spef $spef
if {$corner ne "SS"} {
    file delete $spef
}

# TIMING MODEL
# The constraints come without set_driving_cell, which the model would add into every arc from the clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name ${design}_[string tolower $corner] $dir/${design}_[string tolower $corner].lib

if {$corner ne "SS"} {
    exit
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $dir/$design.lef

# NETLISTS
# The physical netlist keeps every cell and the supply connections. Fill, tap, decap and antenna
# cells are then deleted in memory for the logic netlist, and the database is never saved.
write_verilog -include_pwr_gnd $dir/${design}_physical.v
foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $dir/$design.v
