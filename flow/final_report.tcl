# ------------------------------------------------------------------------------
# final_report.tcl : slack and clock arrivals on extracted parasitics
# ------------------------------------------------------------------------------
# The stock report reads the parasitics once for both corners, which leaves
# fast-corner hold a few ps off. Each corner reads them again here.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] reports.tcl]
report_corner_slack final
report_clock_arrivals $::env(REPORTS_DIR)/6_clock_tree.rpt
puts [exec cat $::env(REPORTS_DIR)/6_clock_tree.rpt]
