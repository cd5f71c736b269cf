# ------------------------------------------------------------------------------
# scan_chain_report.tcl : scan chain lengths and their wire
# ------------------------------------------------------------------------------
# Run in openroad with CHECK_DEF set. Each chain is followed from its scan
# input port through the scan inputs of the flops, past buffers, to its scan
# output port. The wire figure is the flop-to-flop distance along the chain
# (half-perimeter of each hop between cell centres), so that layouts compare
# whatever else their nets carry. Chains must number 32 and none may exceed
# SCAN_MAX_FLOPS (default 598, the longest chain of release 1.2).

set check_name scan_chain_report
source [file join [file dirname [info script]] layout_setup.tcl]

set chain_count 32
set max_flops [expr {[info exists ::env(SCAN_MAX_FLOPS)] ? $::env(SCAN_MAX_FLOPS) : 598}]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The scan flop or scan output port that a net reaches, through buffers and
# inverters; "" when there is none.
proc next_stage {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [next_stage [$output getNet]]
                if {[llength $found]} {
                    return $found
                }
            }
        }
    }
    return {}
}

set total_flops 0
set total_length 0.0
set longest 0
set faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$bterm getNet]
    set flops 0
    set length 0
    set previous {}
    set end ""
    while {1} {
        set found [next_stage $net]
        if {![llength $found]} {
            set end "nothing"
            break
        }
        lassign $found kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr flops
        if {$flops > 100000} {
            set end "a loop"
            break
        }
        set here [centre $object]
        if {[llength $previous]} {
            incr length [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            set end "an unconnected QN"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends on $end"
    }
    set um [expr {double($length) / $dbu}]
    puts [format "scan_chain_report: chain %2d  %5d flops  %8.1f um" $chain $flops $um]
    incr total_flops $flops
    set total_length [expr {$total_length + $um}]
    set longest [expr {max($longest, $flops)}]
}
if {$longest > $max_flops} {
    lappend faults "longest chain $longest flops, over $max_flops"
}

set figure [format "%d chains, %d flops, longest %d, flop-to-flop wire %.1f um" \
    $chain_count $total_flops $longest $total_length]
if {[llength $faults]} {
    puts "scan_chain_report: FAIL $figure: [join $faults {; }]"
    exit 1
}
puts "scan_chain_report: PASS $figure"
exit 0
