# ------------------------------------------------------------------------------
# post_cts.tcl : macro clock pins, constraints on the tree, timing repair
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

source [file join [file dirname [info script]] reports.tcl]

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Candidate nets for each macro clock pin
# ------------------------------------------------------------------------------
# A macro clock pin may join any net of the tree below its own unit's gate,
# which is the net that it left before the tree was built.
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [get_cells [$inst getName]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc distance {iterm_a iterm_b} {
    lassign [$iterm_a getAvgXY] found_a xa ya
    lassign [$iterm_b getAvgXY] found_b xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# ------------------------------------------------------------------------------
# Leaf buffers of the free-running tree
# ------------------------------------------------------------------------------
# The clk tree above the unit gates, the bank gates on the port's net and the
# registers without a gate runs at idle as well. The tree builder drives most
# of its leaf nets with BUFx12f, which takes half as much internal power again
# as BUFx8 for loads of about 25 fF that BUFx8 drives within the slew aim.
# Those leaf buffers are downsized. The upper levels keep their cells: smaller
# ones there took the latest register arrival beyond 341 ps (run 46).
set idle_leaf_master [[ord::get_db] findMaster $::env(CTS_IDLE_LEAF_CELL)]
set idle_leaves 0
foreach net [tree_nets [[$block findBTerm clk] getNet]] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne $::env(CTS_IDLE_LEAF_FROM)} continue
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [get_property [get_cells [[$iterm getInst] getName]] is_buffer]} {
            set leaf 0
        }
    }
    if {$leaf} {
        $inst swapMaster $idle_leaf_master
        incr idle_leaves
    }
}
puts "post_cts: $idle_leaves leaf buffers of the free-running clk tree downsized to $::env(CTS_IDLE_LEAF_CELL)"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock pins back on the tree
# ------------------------------------------------------------------------------
# A macro clock pin loads a net as much as fifty registers do, so each pin gets
# a buffer of its own beside it. The buffer first joins the nearest net of its
# unit's tree, so that the macro is timed, and then the net from which the pin
# is clocked 28 to 38 ps ahead of the mean arrival at the registers that drive
# the macro's inputs. That lies about the middle of the window of the
# specification (section 8.3) at the slow corner. Routing made the pins of the
# buffer macros up to 15 ps less early than placement had, which took one of
# them below 0 ps at the fast corner with an aim of 30 ps (run 11). Nets whose
# drivers stand beyond reach of the pin are passed by, because their long wires
# would slow the rest of the tree.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set reach   [expr {120.0 * $dbu}]
set early_min 28.0
set early_max 38.0
set early_aim [expr {($early_min + $early_max) / 2}]

# Candidates of every pin come first, so that no pin is offered the buffer of
# another.
set macro_pins {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set candidates {}
    foreach net [tree_nets [$block findNet $net_name]] {
        set driver [net_driver $net]
        lappend candidates [list $net $driver [distance $iterm $driver]]
    }
    set within {}
    foreach candidate [lsort -real -index 2 $candidates] {
        if {[lindex $candidate 2] <= $reach || [llength $within] < 5} {
            lappend within $candidate
        }
    }
    dict set macro_pins "$inst_name/$pin_name" [dict create iterm $iterm candidates $within]
}

foreach name [dict keys $macro_pins] {
    set iterm [dict get $macro_pins $name iterm]
    $iterm connect [lindex [dict get $macro_pins $name candidates] 0 0]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set base [string map {. _ / _} $name]
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $name] \
                    -location $location -buffer_name ${base}_buffer -net_name $base]
    dict set macro_pins $name input [[$block findInst [get_full_name $buffer]] findITerm A]
}
estimate_parasitics -placement

# Each pin outside the window tries, one pin at a time, the nets whose
# driver's arrival promises to come nearest to the aim, and keeps the one
# measured best. The buffer is taken to add what it adds on its present net,
# and its input wire about 0.25 ps a micron. Pins share nets, and a buffer on
# a net slows its other loads, so the search is run twice, each time against
# the launch arrivals of the moment.
set wire_delay 0.25
set tries      8
foreach pass {1 2} {
    foreach name [dict keys $macro_pins] {
        dict set macro_pins $name launch [launch_arrival [file dirname $name] [file tail $name]]
    }
    foreach name [dict keys $macro_pins] {
        set input  [dict get $macro_pins $name input]
        set launch [dict get $macro_pins $name launch]
        set current [$input getNet]
        set miss [expr {$launch - [arrival [get_pins $name]] - $early_aim}]
        if {abs($miss) <= ($early_max - $early_min) / 2} continue

        set best [list $current $miss]
        set added [expr {[arrival [get_pins $name]] - [arrival [driver_pin [net_driver $current]]]}]
        set aim [expr {$launch - $early_aim - $added}]
        set here [distance $input [net_driver $current]]
        set ranked {}
        foreach candidate [dict get $macro_pins $name candidates] {
            lassign $candidate net driver length
            if {$net eq $current} continue
            set promise [expr {[arrival [driver_pin $driver]] + $wire_delay * ($length - $here) / $dbu}]
            lappend ranked [list $net [expr {abs($promise - $aim)}]]
        }
        foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$tries - 1}]] {
            set net [lindex $candidate 0]
            $input connect $net
            estimate_parasitics -placement
            set miss [expr {$launch - [arrival [get_pins $name]] - $early_aim}]
            if {abs($miss) < abs([lindex $best 1])} {
                set best [list $net $miss]
            }
            if {abs($miss) <= ($early_max - $early_min) / 2} break
        }
        $input connect [lindex $best 0]
        estimate_parasitics -placement
    }
}

foreach name [dict keys $macro_pins] {
    set input [dict get $macro_pins $name input]
    set_dont_touch [get_cells [[$input getInst] getName]]
}
foreach name [dict keys $macro_pins] {
    puts [format "post_cts: %-36s %5.1f ps early" $name \
              [expr {[launch_arrival [file dirname $name] [file tail $name]] - [arrival [get_pins $name]]}]]
}

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------
report_clock_arrivals $::env(REPORTS_DIR)/4_clock_tree.rpt
puts [exec cat $::env(REPORTS_DIR)/4_clock_tree.rpt]

# ------------------------------------------------------------------------------
# Scan chains on the built tree
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
repair_timing_helper -setup

# Hold is repaired to HOLD_SLACK_MARGIN between registers and macros, and to
# PORT_HOLD_MARGIN more from the input ports, whose hold the sign-off read
# 5 ps worse than this flow's repair (release 1.2, run 18). The extra margin
# is given as a lower minimum input delay, and the constraints are read again
# afterwards. The kit's delay cells serve hold repair only: they give the
# most delay for their area, and setup repair must not take them.
set port_extra [expr {-1.0 * $::env(PORT_HOLD_MARGIN)}]
set_input_delay {*}$core -min $port_extra [concat $host_in $mem_in $cmp_in]
set_input_delay {*}$port -min $port_extra $reg_in
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
source $::env(FLOW_SDC)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corner_slack cts
report_clock_arrivals $::env(REPORTS_DIR)/4_clock_tree.rpt

write_def $::env(RESULTS_DIR)/4_cts.def
