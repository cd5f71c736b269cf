# ------------------------------------------------------------------------------
# pdn_check.tcl : every supply pin on the grid, then the floorplan DEF
# ------------------------------------------------------------------------------
set block [ord::get_db_block]

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    error "pdn_check: [llength $open_pins] supply pins are open, such as [lindex $open_pins 0]"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
