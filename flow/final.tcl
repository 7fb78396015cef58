source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/clock_report.tcl

set ::clock_tree_built 1
load_scenes $::env(FINAL_START)

# The database and DEF are written first, because extraction drops the router's patches.
save_stage final

# EXTRACTED TIMING
# The constraints are read once the wires are extracted, so the port budgets follow the mean register arrival.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_modes
report_slack final
report_clock_tree final
