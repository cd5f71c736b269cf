# ------------------------------------------------------------------------------
# slack.tcl : setup and hold slack by corner
# ------------------------------------------------------------------------------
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
