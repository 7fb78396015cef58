source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/report.tcl

load_stage scan_stitch
set_dont_use [env_list LAYOUT_DONT_USE]

# REPAIR
# scan_en is held at 0 by case analysis in the functional SDC, and its net is left alone
# unless the repair is told to buffer such ports too.
estimate_parasitics -placement
repair_case_port_nets
hold_case_port_trees

report_stage place/before_timing_repair

# SETUP REPAIR
# Clocks are still ideal, so the repair leaves the clock network alone.
repair_timing -setup -skip_last_gasp -setup_margin $::env(SETUP_MARGIN)

# SPARE CELLS
# The derivative places its spares with the logic, so that later fixes can be metal-only.
if {[info exists ::env(SPARES_AT_PLACE)] && $::env(SPARES_AT_PLACE)} {
    source [file dirname [info script]]/spares.tcl
    set spares [place_spares $build_dir/place/spares.rpt {}]
    puts "placed [llength $spares] spare cells and ties"
}

# LEGALIZE
detailed_placement
check_placement -verbose

# SCAN ENABLE TREE
set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set fanout [llength [$enable_net getITerms]]
puts "scan_en drives $fanout pins directly"
if {$fanout > $::env(SCAN_ENABLE_MAX_FANOUT)} {
    error "scan_en has no buffer tree ($fanout loads on the port net)"
}

report_stage place
save_stage place
