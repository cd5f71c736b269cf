# ------------------------------------------------------------------------------
# sdc_check.tcl : every object that the constraints name exists
# ------------------------------------------------------------------------------
# The timer only warns where a pattern of a query matches nothing, and the
# constraint then silently covers less. The constraints are read again here
# with queries that fail on every such pattern instead.

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::sdc_check_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [::sdc_check_QUERY {*}$options [list $pattern]]]} {
                error "sdc_check: QUERY $pattern matches nothing"
            }
        }
        set found [::sdc_check_QUERY {*}$args]
        if {![llength $found]} {
            error "sdc_check: QUERY $args matches nothing"
        }
        return $found
    }]
}

set failed [catch {source $::env(FLOW_SDC)} message]

foreach query $queries {
    rename ::$query {}
    rename ::sdc_check_$query ::$query
}
if {$failed} {
    error $message
}
puts "sdc_check: every query of $::env(FLOW_SDC) matches"
