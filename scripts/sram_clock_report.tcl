# ------------------------------------------------------------------------------
# sram_clock_report.tcl : SRAM clock arrival against neighbouring flops
# ------------------------------------------------------------------------------
# Run in openroad once a corner, with CHECK_CORNER, CHECK_DEF, CHECK_SDC,
# CHECK_SPEF and CHECK_REPORT (the report file) set. Arrivals are the late
# rising clock arrivals at the pins, in ps.

set check_name sram_clock_report
source [file join [file dirname [info script]] layout_setup.tcl]

# Window of the offset (specification, section 8.3): never late against the
# driving flops, and within the skew limit of the latest flop of the clock.
set early_min  0.0
set skew_limit 80.0

if {$sdc_file eq ""} {
    check_fail "no constraints given (CHECK_SDC)"
}
require_clock_tree
load_parasitics
if {$parasitics eq "none"} {
    check_fail "no parasitics given (CHECK_SPEF)"
}

# ------------------------------------------------------------------------------
# Arrival statistics
# ------------------------------------------------------------------------------
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return ""
    }
    return $value
}

# {count min mean max} of the clock arrivals of a list of register cells.
proc flop_arrivals {cells} {
    set values {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            set value [arrival $pin]
            if {$value ne ""} {
                lappend values $value
            }
        }
    }
    if {![llength $values]} {
        return {0 {} {} {}}
    }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# Registers among a list of cells, macros left out.
set registers [dict create]
foreach cell [all_registers -cells] {
    if {![string match fake* [get_property $cell ref_name]]} {
        dict set registers [get_full_name $cell] 1
    }
}

proc flops_only {cells} {
    global registers
    set flops {}
    foreach cell $cells {
        if {[dict exists $registers [get_full_name $cell]]} {
            lappend flops $cell
        }
    }
    return $flops
}

# Latest arrival at a flop of each SRAM clock
set latest_arrivals [dict create]
proc latest_flop {clock_name} {
    global latest_arrivals
    if {[dict exists $latest_arrivals $clock_name]} {
        return [dict get $latest_arrivals $clock_name]
    }
    set latest ""
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set value [arrival $pin]
        if {$value ne "" && ($latest eq "" || $value > $latest)} {
            set latest $value
        }
    }
    dict set latest_arrivals $clock_name $latest
    return $latest
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set rows {}
set misses 0
set macros [get_cells * -filter "ref_name =~ fake*"]
if {[llength $macros] != 16} {
    check_fail "[llength $macros] SRAM macros found, 16 expected"
}

# The register file has a read clock and a write clock: each takes the pins
# of its own side, named r* and w*.
foreach macro $macros {
    set name [get_full_name $macro]
    foreach clock_pin [get_pins -of_objects $macro -filter "is_clock"] {
        set pin_name [get_property $clock_pin lib_pin_name]
        set side [expr {$pin_name eq "clk" ? "*" : "[string index $pin_name 0]*"}]
        set inputs  [get_pins -of_objects $macro -filter "direction == input && !is_clock && lib_pin_name =~ $side"]
        set outputs [get_pins -of_objects $macro -filter "direction == output && lib_pin_name =~ $side"]
        set drivers  [flops_only [get_fanin -to $inputs -flat -startpoints_only -only_cells]]
        set captures {}
        if {[llength $outputs]} {
            set captures [flops_only [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
        }
        lassign [flop_arrivals $drivers]  driver_count  driver_min  driver_mean  driver_max
        lassign [flop_arrivals $captures] capture_count capture_min capture_mean capture_max

        set sram [arrival $clock_pin]
        set clocks [get_property $clock_pin clocks]
        set latest [expr {[llength $clocks] == 1 ? [latest_flop [get_name $clocks]] : ""}]
        if {$sram eq "" || $driver_count == 0 || $latest eq ""} {
            lappend rows [list $name $pin_name {} $driver_count {} {} {} $capture_count {} {} {} {} {}]
            incr misses
            continue
        }
        set offset [expr {$driver_mean - $sram}]
        set early_max [expr {$skew_limit - ($latest - $driver_mean)}]
        if {$offset < $early_min || $offset > $early_max} {
            incr misses
        }
        lappend rows [list $name $pin_name $sram $driver_count $driver_min $driver_mean $driver_max \
                           $capture_count $capture_min $capture_mean $capture_max $offset $early_max]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc ps {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.1f $value]
}

set lines {}
lappend lines "SRAM clock arrival, corner $corner, parasitics $parasitics, late rising arrivals in ps"
lappend lines "offset is the mean arrival of the driving flops less the SRAM clock arrival"
lappend lines "window: $early_min ps up to $skew_limit ps less the latest flop's arrival after the driving flops' mean"
lappend lines ""
lappend lines [format "%-28s %-5s %8s | %5s %8s %8s %8s | %5s %8s %8s %8s | %8s %8s" \
    macro pin sram drive min mean max capt min mean max offset limit]
foreach row $rows {
    lassign $row name pin sram driver_count driver_min driver_mean driver_max \
                 capture_count capture_min capture_mean capture_max offset early_max
    lappend lines [format "%-28s %-5s %8s | %5d %8s %8s %8s | %5d %8s %8s %8s | %8s %8s" \
        $name $pin [ps $sram] $driver_count [ps $driver_min] [ps $driver_mean] [ps $driver_max] \
        $capture_count [ps $capture_min] [ps $capture_mean] [ps $capture_max] [ps $offset] [ps $early_max]]
}

set offsets {}
foreach row $rows {
    if {[lindex $row 11] ne ""} {
        lappend offsets [lindex $row 11]
    }
}
if {![llength $offsets]} {
    check_fail "no SRAM clock pin has an arrival and driving flops"
}
set offsets [lsort -real $offsets]
set figure [format "offset %.1f to %.1f ps over %d SRAM clock pins at the %s corner" \
    [lindex $offsets 0] [lindex $offsets end] [llength $rows] $corner]
if {$parasitics ne "extracted"} {
    append figure " ($parasitics)"
}

if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set report [open $::env(CHECK_REPORT) w]
    puts $report [join $lines "\n"]
    close $report
}
puts [join $lines "\n"]

if {$misses} {
    puts "sram_clock_report: FAIL $misses of [llength $rows] SRAM clock pins outside their window, $figure"
    exit 1
}
puts "sram_clock_report: PASS $figure"
exit 0
