# ------------------------------------------------------------------------------
# idle_clock_report.tcl : clock tree that runs at idle
# ------------------------------------------------------------------------------
# The unit gates stop the clock below them at idle, while the tree from each
# clock port to its gates and ungated registers keeps running. The report
# follows that tree through its buffers and gives its buffers by cell, its
# sinks, the capacitance of its nets and the power of its buffers at the
# typical corner with the clock's own activity.

set ::env(CHECK_CORNER) typical
set check_name idle_clock_report
source [file join [file dirname [info script]] layout_setup.tcl]

if {$sdc_file eq ""} {
    check_fail "no constraints given (CHECK_SDC)"
}
load_parasitics
if {$parasitics eq "none"} {
    check_fail "no parasitics given (CHECK_SPEF, or CHECK_ESTIMATE=1)"
}
set block [ord::get_db_block]
set scene [sta::cmd_scene]

foreach port {clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        check_fail "no port $port"
    }

    # Tree walk
    set buffers {}
    set cells [dict create]
    set sinks [dict create unit_gates 0 bank_gates 0 registers 0 other 0]
    set capacitance 0.0
    set leaf_capacitance 0.0
    set leaf_nets 0
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set net_capacitance [[sta::find_net [$net getName]] capacitance $scene max]
        set capacitance [expr {$capacitance + $net_capacitance}]
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [get_cells [$inst getName]]
            if {[get_property $cell is_buffer]} {
                set leaf 0
                lappend buffers $cell
                dict incr cells [[$inst getMaster] getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[get_property $cell is_clock_gate]} {
                if {[string match *u_unit_gate* [$inst getName]]} {
                    dict incr sinks unit_gates
                } else {
                    dict incr sinks bank_gates
                }
            } elseif {[[$inst getMaster] isSequential]} {
                dict incr sinks registers
            } else {
                dict incr sinks other
            }
        }
        if {$leaf} {
            incr leaf_nets
            set leaf_capacitance [expr {$leaf_capacitance + $net_capacitance}]
        }
    }

    # Buffer power
    set power 0.0
    if {[llength $buffers] > 0} {
        set report_file [file join [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "."}] idle_clock_$port.rpt]
        report_power -instances $buffers -digits 6 > $report_file
        set rows 0
        set stream [open $report_file]
        foreach line [split [read $stream] "\n"] {
            if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+$} $line -> internal switching leakage total]
                && [string is double -strict $total]} {
                set power [expr {$power + $total}]
                incr rows
            }
        }
        close $stream
        if {$rows != [llength $buffers]} {
            check_fail "$rows power rows for [llength $buffers] buffers of $port in $report_file"
        }
    }

    puts [format "idle_clock_report: %s buffers %d nets %.1f fF leaf nets %d %.1f fF buffer power %.4f mW" \
              $port [llength $buffers] [expr {$capacitance * 1e15}] $leaf_nets [expr {$leaf_capacitance * 1e15}] \
              [expr {$power * 1e3}]]
    puts "idle_clock_report: $port cells [lsort -stride 2 -index 0 $cells]"
    puts "idle_clock_report: $port sinks $sinks"
}
exit 0
