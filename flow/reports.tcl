# ------------------------------------------------------------------------------
# reports.tcl : slack by corner and clock arrivals
# ------------------------------------------------------------------------------
# Latest clock arrival at a pin, in ps.
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Mean clock arrival at the registers that start paths into a macro. A
# register file's read and write clocks each take the inputs of their own
# side (rclk: r*, wclk: w*).
proc launch_arrival {inst_name {clock_pin clk}} {
    set side [expr {$clock_pin eq "clk" ? "*" : "[string index $clock_pin 0]*"}]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $inst_name]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock] &&
            [string match $side [get_property $pin lib_pin_name]]} {
            lappend inputs $pin
        }
    }
    set launch {}
    foreach path [find_timing_paths -to $inputs -path_delay max -endpoint_path_count 1 \
                      -group_path_count [llength $inputs]] {
        set start [get_cells -of_objects [get_property $path startpoint]]
        foreach pin [get_pins -of_objects $start] {
            if {[get_property $pin is_clock]} {
                lappend launch [arrival $pin]
            }
        }
    }
    if {![llength $launch]} {
        error "launch_arrival: no register drives $inst_name"
    }
    return [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
}

# Worst slack, total negative slack and failing endpoints, each corner apart.
proc report_corner_slack {stage} {
    puts [format "%-10s %-6s %10s %12s %8s %10s %12s %8s" \
              $stage corner "setup wns" "setup tns" failing "hold wns" "hold tns" failing]
    foreach corner {slow fast} {
        set row [list $stage $corner]
        foreach delay {max min} {
            set worst Inf
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1] {
                set total [expr {$total + [get_property $path slack]}]
                incr failing
            }
            lappend row $worst $total $failing
        }
        puts [format "%-10s %-6s %10.1f %12.1f %8d %10.1f %12.1f %8d" {*}$row]
    }
}

# Insertion delay and skew of clk over registers and macro clock pins at the
# slow corner, and each macro clock pin against its launching registers.
proc report_clock_arrivals {file_name} {
    set registers {}
    set macro_pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} continue
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins $pin
        } else {
            lappend registers $pin
        }
    }
    set report [open $file_name w]
    puts $report [format "%-40s %8s %8s %8s" "clk, slow corner" earliest latest skew]
    foreach {label pins} [list registers $registers "registers and macros" [concat $registers $macro_pins]] {
        set times [lmap pin $pins {arrival $pin}]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest   [tcl::mathfunc::max {*}$times]
        puts $report [format "%-40s %8.1f %8.1f %8.1f" "$label ([llength $pins])" \
                          $earliest $latest [expr {$latest - $earliest}]]
    }
    puts $report ""
    puts $report [format "%-40s %8s %8s %8s" "macro clock pin" arrival launch early]
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins] {
        set time   [arrival $pin]
        set launch [launch_arrival [get_full_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name]]
        puts $report [format "%-40s %8.1f %8.1f %8.1f" [get_full_name $pin] $time $launch [expr {$launch - $time}]]
    }
    close $report
}
