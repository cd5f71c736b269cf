# ------------------------------------------------------------------------------
# power_report.tcl : standard-cell power of one activity dump
# ------------------------------------------------------------------------------
# Run in openroad with CHECK_DEF, CHECK_SDC, CHECK_SPEF (or CHECK_ESTIMATE=1),
# CHECK_VCD and CHECK_SCOPE set, at the typical corner. Prints the total, the
# macros and the standard cells in mW, then the standard cells split into the
# clock tree, registers, logic and hold buffers.

set check_name power_report
set ::env(CHECK_CORNER) typical
source [file join [file dirname [info script]] layout_setup.tcl]

if {$sdc_file eq ""} {
    check_fail "no constraints given (CHECK_SDC)"
}
load_parasitics
if {$parasitics eq "none"} {
    check_fail "no parasitics given (CHECK_SPEF, or CHECK_ESTIMATE=1)"
}
set vcd_file [input_file CHECK_VCD]
if {$vcd_file eq ""} {
    check_fail "no activity dump given (CHECK_VCD)"
}
read_vcd -scope $::env(CHECK_SCOPE) $vcd_file

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------
# The report's rows are internal, switching, leakage and total power in W.
set report_file [file rootname $vcd_file].power.rpt
report_power -digits 6 > $report_file
set groups [dict create]
set stream [open $report_file]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
            $line -> group internal switching leakage total]} {
        dict set groups $group $total
    }
}
close $stream
foreach group {Total Macro Clock Sequential Combinational} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
        check_fail "no $group row in $report_file"
    }
}

set total    [expr {1000.0 * [dict get $groups Total]}]
set macro    [expr {1000.0 * [dict get $groups Macro]}]
set standard [expr {$total - $macro}]
puts [format "power_report: standard_cells_mw %.4f total_mw %.4f macros_mw %.4f parasitics %s" \
    $standard $total $macro [string map {" " _} $parasitics]]

# ------------------------------------------------------------------------------
# Split of the standard cells
# ------------------------------------------------------------------------------
# Hold buffers are named as in the cell mix check. They sit on data paths, so
# their power is taken out of the combinational group.
set hold_patterns [expr {[info exists ::env(CHECK_HOLD_PATTERNS)] ? $::env(CHECK_HOLD_PATTERNS) : "hold* eco_hold*"}]
set scene [sta::cmd_scene]
set hold_watts 0.0
set holds 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
    }
    foreach pattern $hold_patterns {
        if {[string match $pattern [$inst getName]]} {
            set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
            set hold_watts [expr {$hold_watts + [lindex $power 3]}]
            incr holds
            break
        }
    }
}

set clock_mw      [expr {1000.0 * [dict get $groups Clock]}]
set registers_mw  [expr {1000.0 * [dict get $groups Sequential]}]
set hold_mw       [expr {1000.0 * $hold_watts}]
set logic_mw      [expr {1000.0 * [dict get $groups Combinational] - $hold_mw}]
if {$logic_mw < 0} {
    check_fail "hold buffer power $hold_mw mW exceeds the combinational group"
}
puts [format "power_report: split_mw clock %.4f registers %.4f logic %.4f hold_buffers %.4f (%d hold buffers)" \
    $clock_mw $registers_mw $logic_mw $hold_mw $holds]
exit 0
