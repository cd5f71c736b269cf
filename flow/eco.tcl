# ------------------------------------------------------------------------------
# eco.tcl : timing repair on the routed layout
# ------------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source [file join [file dirname [info script]] reports.tcl]

set block [ord::get_db_block]

# The platform's barred cells stay barred: a first recovery here took cells
# of the xp family, which have no timing arcs at the fast corner (run 27).
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

define_process_corner -ext_model_index 0 X
extract_corners $::env(OBJECTS_DIR)/7_eco_before.spef
report_corner_slack routed

# A routed layout with no miss at either corner stands as it is, and the
# later stages read the routed layout (6_final). An endpoint misses setup
# below ECO_MISS_SLACK (ps), which is 0 in the flow, and hold below
# ECO_HOLD_TARGET (ps). The earlier stages repair hold to just under 0 ps, so
# that no end that meets hold is padded, and this stage gives each end below
# the target a delay cell of its own on the extracted wires. A trial of the
# repair path on a layout that meets timing sets ECO_MISS_SLACK above the
# worst slack.
set miss_slack  [expr {[info exists ::env(ECO_MISS_SLACK)] ? $::env(ECO_MISS_SLACK) : 0}]
set hold_target $::env(ECO_HOLD_TARGET)
proc failing_ends {delay slack} {
    set pins {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $slack \
                          -group_path_count 100000 -endpoint_path_count 1] {
            lappend pins [get_full_name [get_property $path endpoint]]
        }
    }
    return [lsort -unique $pins]
}
set setup_misses [failing_ends max $miss_slack]
set hold_misses  [failing_ends min $hold_target]
# Cells on paths with more setup slack than RECOVER_SETUP_MARGIN (ps) are
# made smaller or slower for area and power when RECOVER_POWER_PERCENT is
# above 0.
set recover [expr {$::env(RECOVER_POWER_PERCENT) > 0}]
if {![llength $setup_misses] && ![llength $hold_misses] && !$recover} {
    puts "eco: no setup or hold miss at either corner, so the routed layout stands unchanged"
    exit 0
}
if {[llength $setup_misses] || [llength $hold_misses]} {
    puts "eco: [llength $setup_misses] endpoints miss setup and [llength $hold_misses] hold, so the layout is repaired"
}
if {$recover} {
    puts "eco: area and power recovery above $::env(RECOVER_SETUP_MARGIN) ps of setup slack, so the layout is repaired"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Master and place of every cell, to find what a repair changed.
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc unchanged {before inst} {
    set name [$inst getName]
    return [expr {[dict exists $before $name] &&
                  [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

# Each end below the hold target gets a delay cell before its pin, in up to
# three rounds.
proc hold_delay_cells {target} {
    set delay_cell [lindex $::env(HOLD_DELAY_CELLS) 0]
    unset_dont_use [get_lib_cells $delay_cell]
    set count 0
    for {set round 0} {$round < 3} {incr round} {
        set pins [failing_ends min $target]
        if {![llength $pins]} break
        foreach pin $pins {
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
                -buffer_name eco_hold -net_name eco_hold
            incr count
        }
        estimate_parasitics -placement
    }
    set_dont_use [get_lib_cells $delay_cell]
    puts "eco: $count delay cells for hold"
}

# Only new and changed cells move while they are legalized, and the wires of
# every net on a new, resized or moved cell are routed again.
proc route_changes {before} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[unchanged $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set changed 0
    foreach inst [$block getInsts] {
        if {[unchanged $before $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr changed
            }
        }
    }
    puts "eco: wires of $changed nets taken up"
    global_route -end_incremental
    set_thread_count $::env(NUM_CORES)
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
}

set before [cell_snapshot]
remove_fillers
global_route -start_incremental
if {$recover} {
    report_design_area
    repair_timing -recover_power $::env(RECOVER_POWER_PERCENT) -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose
    report_design_area
}
if {[llength $setup_misses]} {
    repair_timing -setup -setup_margin 0 -verbose
}
hold_delay_cells $hold_target
route_changes $before

# The recovery's cells change the wires of their nets, so setup is read again
# on the new wires and repaired back to the recovery's margin.
if {$recover} {
    extract_corners $::env(OBJECTS_DIR)/7_eco_recovered.spef
    report_corner_slack recovered
    set late [failing_ends max $::env(RECOVER_SETUP_FLOOR)]
    set early [failing_ends min 0]
    if {[llength $late] || [llength $early]} {
        puts "eco: [llength $late] endpoints under $::env(RECOVER_SETUP_FLOOR) ps of setup and [llength $early] under 0 ps of hold after the recovery"
        set before [cell_snapshot]
        global_route -start_incremental
        repair_timing -setup -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose
        hold_delay_cells $hold_target
        route_changes $before
    }
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The repaired database enters the flow variant "eco" in place of the fill
# stage's, so that the flow's final report and GDS merge take it from there.
set eco_dir $::env(ECO_RESULTS_DIR)
write_db  $eco_dir/6_1_fill.odb
write_sdc $eco_dir/6_1_fill.sdc
file copy -force $eco_dir/6_1_fill.sdc $eco_dir/6_final.sdc

extract_corners $::env(OBJECTS_DIR)/7_eco_after.spef
report_corner_slack eco
puts "eco: repaired database written to $eco_dir"
