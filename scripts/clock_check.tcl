# ------------------------------------------------------------------------------
# clock_check.tcl : clock skew and insertion delay per clock
# ------------------------------------------------------------------------------
# Run in openroad once a corner, with CHECK_CORNER, CHECK_DEF, CHECK_SDC and
# CHECK_SPEF set. Skew is taken over the late rising arrivals at every flop
# and SRAM clock pin of a clock, insertion delay is the latest of them.

set check_name clock_check
source [file join [file dirname [info script]] layout_setup.tcl]

set skew_limit      80.0
set insertion_limit 350.0

if {$sdc_file eq ""} {
    check_fail "no constraints given (CHECK_SDC)"
}
require_clock_tree
load_parasitics
if {$parasitics eq "none"} {
    check_fail "no parasitics given (CHECK_SPEF)"
}

# ------------------------------------------------------------------------------
# Arrivals by clock
# ------------------------------------------------------------------------------
set failures 0
set figures {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sinks [all_registers -clock $clock_name -clock_pins]
    set values {}
    set unclocked 0
    foreach pin $sinks {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e9} {
            incr unclocked
            continue
        }
        lappend values [list $value [get_full_name $pin]]
    }
    if {![llength $values]} {
        check_fail "clock $clock_name reaches no flop or SRAM clock pin"
    }
    set sorted [lsort -real -index 0 $values]
    lassign [lindex $sorted 0]   earliest earliest_pin
    lassign [lindex $sorted end] latest   latest_pin
    set skew [expr {$latest - $earliest}]

    set ok [expr {$skew <= $skew_limit && $latest <= $insertion_limit && $unclocked == 0}]
    if {!$ok} {
        incr failures
    }
    puts [format "clock_check: %-4s %-8s %6d sinks  skew %6.1f ps (limit %.0f)  insertion %6.1f ps (limit %.0f)  unclocked %d" \
        [expr {$ok ? "pass" : "FAIL"}] $clock_name [llength $values] $skew $skew_limit $latest $insertion_limit $unclocked]
    puts "clock_check:      earliest $earliest_pin, latest $latest_pin"
    lappend figures [format "%s skew %.1f ps insertion %.1f ps" $clock_name $skew $latest]
}

set figure "[join $figures {, }] at the $corner corner"
if {$parasitics ne "extracted"} {
    append figure " ($parasitics)"
}
if {$failures} {
    puts "clock_check: FAIL $figure"
    exit 1
}
puts "clock_check: PASS $figure"
exit 0
