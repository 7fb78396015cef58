# Setup is judged at SS and hold at SS and FF, in the functional and the shift mode. The stage's
# database is loaded under four scenes, and every repair sees all of them.
proc load_scenes {stage} {
    set slow [env_list LIB_FILES]
    set fast [lmap file $slow {string map {_SS_ _FF_} $file}]
    foreach file [lsort -unique [concat $slow $fast]] {
        read_liberty $file
    }
    read_db $::build_dir/$stage/$::design.odb

    set_mode shift
    define_scene shift_ss -mode shift -liberty $slow
    define_scene shift_ff -mode shift -liberty $fast
    set_mode func
    define_scene func_ss -mode func -liberty $slow
    define_scene func_ff -mode func -liberty $fast
    read_constraints
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
}

# The port budgets follow the mean register arrival, so both modes are read again after each
# change of the tree or of parasitics.
proc read_modes {} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
}
