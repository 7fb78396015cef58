source [file dirname [info script]]/setup.tcl

load_stage scan_swap
set_dont_use [env_list LAYOUT_DONT_USE]

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source [file dirname [info script]]/report.tcl
report_stage global_place
save_stage global_place
