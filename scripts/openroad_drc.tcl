read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DRC_DEF)

# WINDOWS
# A line of DRC_WINDOWS holds a report path and a box in microns, and may go on with labels of its own.
# Without that file the whole layout is checked into DRC_REPORT.
if {[info exists ::env(DRC_WINDOWS)]} {
    set handle [open $::env(DRC_WINDOWS)]
    set windows [split [string trim [read $handle]] \n]
    close $handle
} else {
    set windows [list [list $::env(DRC_REPORT)]]
}

# CHECK
# Each old report is deleted first, so a session that stops early leaves nothing to be read as clean.
foreach window $windows {
    lassign $window report x1 y1 x2 y2
    file delete $report
    set started [clock milliseconds]
    if {$x1 eq ""} {
        drt::check_drc -output_file $report
    } else {
        drt::check_drc -box [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] -output_file $report
    }
    puts [format "DRC_DONE %s %.1f" $report [expr {([clock milliseconds] - $started) / 1000.0}]]
}
