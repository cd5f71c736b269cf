# ------------------------------------------------------------------------------
# clock_path_report.tcl : stages of the latest clock path
# ------------------------------------------------------------------------------
# Run in openroad once a corner, with CHECK_CORNER, CHECK_DEF, CHECK_SDC and
# CHECK_SPEF set. For the flop or SRAM clock pin with the latest arrival of
# clk, each stage from the port is listed with its wire and cell delay.

set check_name clock_path_report
source [file join [file dirname [info script]] layout_setup.tcl]

if {$sdc_file eq ""} {
    check_fail "no constraints given (CHECK_SDC)"
}
require_clock_tree
load_parasitics

# ------------------------------------------------------------------------------
# Latest sink
# ------------------------------------------------------------------------------
set latest {}
set latest_arrival -1e30
foreach pin [all_registers -clock clk -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e9 && $value > $latest_arrival} {
        set latest $pin
        set latest_arrival $value
    }
}
if {$latest eq ""} {
    check_fail "clk reaches no flop or SRAM clock pin"
}

# ------------------------------------------------------------------------------
# Path back to the port
# ------------------------------------------------------------------------------
# Each stage holds the cell, its input and output arrivals and its loads.
set stages {}
set pin $latest
while 1 {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_clock_gate]} {
        set input [get_pins [get_full_name $cell]/CLK]
    } else {
        set input [get_pins -of_objects $cell -filter "direction==input"]
    }
    if {[llength $input] != 1} {
        check_fail "no single clock input on [get_full_name $cell] ($master)"
    }
    lappend stages [list $master [get_full_name $cell] [get_property $input arrival_max_rise] \
                        [get_property $driver arrival_max_rise] \
                        [llength [get_pins -of_objects $net -filter "direction==input"]]]
    set pin $input
}
set stages [lreverse $stages]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# The wire delay of a stage is that of the net into its input. The port's
# own stage is the input wire and the source latency of the constraints.
puts [format "clock_path_report: clk at the %s corner, latest sink %s at %.1f ps" \
          $corner [get_full_name $latest] $latest_arrival]
puts [format "clock_path_report: %-5s %-22s %8s %8s %8s %6s  %s" level cell "wire" "cell" "arrival" loads instance]
set previous 0.0
set wire_total 0.0
set cell_total 0.0
set gates 0
set buffers 0
set level 0
foreach stage $stages {
    lassign $stage master name input_arrival output_arrival loads
    set wire [expr {$input_arrival - $previous}]
    set cell_delay [expr {$output_arrival - $input_arrival}]
    puts [format "clock_path_report: %-5d %-22s %8.1f %8.1f %8.1f %6d  %s" \
              $level $master $wire $cell_delay $output_arrival $loads $name]
    set wire_total [expr {$wire_total + $wire}]
    set cell_total [expr {$cell_total + $cell_delay}]
    if {[string match ICG* $master]} {
        incr gates
    } else {
        incr buffers
    }
    set previous $output_arrival
    incr level
}
set last_wire [expr {$latest_arrival - $previous}]
puts [format "clock_path_report: %-5s %-22s %8.1f %8s %8.1f %6s  %s" sink - $last_wire - $latest_arrival - \
          [get_full_name $latest]]
set wire_total [expr {$wire_total + $last_wire}]
puts [format "clock_path_report: %d buffers and %d clock gates in series, cell delay %.1f ps, wire delay %.1f ps (port wire included)" \
          $buffers $gates $cell_total $wire_total]
exit 0
