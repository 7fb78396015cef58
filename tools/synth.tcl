set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib [string trim $::env(LIB_FILES)] {
    read_liberty $lib
}
set_dont_use [string trim $::env(DONT_USE_CELLS)]

# RULES
# Registers keep their names and stored polarity so that the equivalence check and the scan swap find them.
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

# SOURCES
read_rtl -top $::env(DESIGN) -parameter LANES=$::env(LANES) {*}[string trim $::env(RTL_FILES)]
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# The clock gates and the clock-root muxes are instantiated cells. They stay as written, also where
# an enable is constant in the functional mode.
set clock_cells [get_cells -hierarchical -filter {ref_name =~ ICGx* || ref_name =~ AO22x*} *u_*]
if {[llength $clock_cells] == 0} {
    error "no clock gate or clock mux cell found"
}
set_dont_touch $clock_cells

# BUILD
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_delay max -group_path_count 5 > $out/paths.rpt
write_netlist $out/$::env(DESIGN).v
