# ------------------------------------------------------------------------------
# sram_clock_table.tcl : SRAM clock arrivals and slack of neighbouring flops
# ------------------------------------------------------------------------------
# Sourced in a timing session that holds the routed layout, one corner, the
# functional constraints and the extracted parasitics. Writes the table to
# the file named by sram_table_file. Arrivals are late rising clock arrivals
# in ps from the clk port.

set sram_macros [get_cells -hierarchical * -filter "ref_name =~ fake*"]
if {[llength $sram_macros] != 16} {
    error "sram_clock_table: [llength $sram_macros] SRAM macros found, 16 expected"
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc sram_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        return ""
    }
    return $value
}

# {count min mean max} of the clock pin arrivals of register cells
proc sram_flop_arrivals {cells} {
    set values {}
    foreach cell $cells {
        if {[string match fake* [get_property $cell ref_name]]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            set value [sram_arrival $pin]
            if {$value ne ""} {
                lappend values $value
            }
        }
    }
    if {![llength $values]} {
        return {0 "" "" ""}
    }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# Worst slack of the paths that end at or pass through the pins
proc sram_worst_slack {direction pins delay} {
    set paths [find_timing_paths $direction $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc sram_ps {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.1f $value]
}

# ------------------------------------------------------------------------------
# One row for each macro clock pin
# ------------------------------------------------------------------------------
# The register file has a read and a write clock, and each takes the pins of
# its own side (rclk: r*, wclk: w*).
set sram_rows {}
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_macros] {
    foreach clock_pin [get_pins -of_objects $macro -filter "is_clock"] {
        set pin_name [get_property $clock_pin lib_pin_name]
        set side [expr {$pin_name eq "clk" ? "*" : "[string index $pin_name 0]*"}]
        set inputs  [get_pins -of_objects $macro -filter "direction == input && !is_clock && lib_pin_name =~ $side"]
        set outputs [get_pins -of_objects $macro -filter "direction == output && lib_pin_name =~ $side"]

        set drivers [get_fanin -to $inputs -flat -startpoints_only -only_cells]
        lassign [sram_flop_arrivals $drivers] driver_count driver_min driver_mean driver_max
        set input_setup [sram_worst_slack -to $inputs max]
        set input_hold  [sram_worst_slack -to $inputs min]

        set capture_count 0
        lassign {"" "" "" "" ""} capture_min capture_mean capture_max output_setup output_hold
        if {[llength $outputs]} {
            set captures [get_fanout -from $outputs -flat -endpoints_only -only_cells]
            lassign [sram_flop_arrivals $captures] capture_count capture_min capture_mean capture_max
            set output_setup [sram_worst_slack -through $outputs max]
            set output_hold  [sram_worst_slack -through $outputs min]
        }

        lappend sram_rows [list [string map {.u_macro ""} [get_full_name $macro]] $pin_name \
            [sram_arrival $clock_pin] \
            $driver_count $driver_min $driver_mean $driver_max $input_setup $input_hold \
            $capture_count $capture_min $capture_mean $capture_max $output_setup $output_hold]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set sram_lines {}
lappend sram_lines "SRAM clock arrivals at the $sram_corner corner, routed layout, extracted parasitics"
lappend sram_lines "Late rising clock arrivals from the clk port, and the worst slack of the paths"
lappend sram_lines "from the driving flops into the macro and from the macro to the capturing flops, in ps."
lappend sram_lines "The SRAM views are typical only (derated 10%), so every figure on an SRAM path is an estimate."
lappend sram_lines ""
set sram_format "%-22s %-4s %6s | %5s %6s %6s %6s %7s %6s | %5s %6s %6s %6s %7s %6s"
lappend sram_lines [format $sram_format "" "" "" \
    "drive" "" "" "" "setup" "hold" "capt" "" "" "" "setup" "hold"]
lappend sram_lines [format $sram_format macro pin clock \
    flops min mean max slack slack flops min mean max slack slack]
foreach row $sram_rows {
    lassign $row name pin clock driver_count driver_min driver_mean driver_max input_setup input_hold \
                 capture_count capture_min capture_mean capture_max output_setup output_hold
    lappend sram_lines [format $sram_format $name $pin [sram_ps $clock] \
        $driver_count [sram_ps $driver_min] [sram_ps $driver_mean] [sram_ps $driver_max] \
        [sram_ps $input_setup] [sram_ps $input_hold] \
        $capture_count [sram_ps $capture_min] [sram_ps $capture_mean] [sram_ps $capture_max] \
        [sram_ps $output_setup] [sram_ps $output_hold]]
}

set sram_stream [open $sram_table_file w]
puts $sram_stream [join $sram_lines "\n"]
close $sram_stream
puts [join $sram_lines "\n"]
