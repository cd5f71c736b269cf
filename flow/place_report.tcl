# ------------------------------------------------------------------------------
# place_report.tcl : placed timing and size
# ------------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] reports.tcl]
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Slack at each corner
report_corner_slack placed
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1

# Outline and cell count
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
puts [format "core %.3f x %.3f um, %d standard cells" \
          [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $cells]
