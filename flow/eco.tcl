# ------------------------------------------------------------------------------
# eco.tcl : timing repair on the routed layout
# ------------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source [file join [file dirname [info script]] reports.tcl]

set block [ord::get_db_block]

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
# later stages read the routed layout (6_final). An endpoint misses below
# ECO_MISS_SLACK (ps), which is 0 in the flow. A trial of the repair path on
# a layout that meets timing sets it above the worst slack.
set miss_slack [expr {[info exists ::env(ECO_MISS_SLACK)] ? $::env(ECO_MISS_SLACK) : 0}]
set misses 0
foreach corner {slow fast} {
    foreach delay {max min} {
        incr misses [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max $miss_slack \
                                  -group_path_count 100000 -endpoint_path_count 1]]
    }
}
if {$misses == 0} {
    puts "eco: no setup or hold miss at either corner, so the routed layout stands unchanged"
    exit 0
}
puts "eco: $misses endpoints miss setup or hold, so the layout is repaired"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Every cell's master and place before the repair, to find what it changed.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Ends that still miss hold get a buffer of their own.
set hold_cell [lindex $::env(HOLD_BUF_CELL) 0]
foreach path [find_timing_paths -path_delay min -slack_max $miss_slack -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
        -buffer_name eco_hold -net_name eco_hold
}

# Only new and changed cells move while they are legalized.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# The wires of every net on a new, resized or moved cell are routed again.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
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

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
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
