# ------------------------------------------------------------------------------
# rev3_layout.tcl : revision 3 on the final layout of release 1.4
# ------------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(ECO_REPORTS_TCL)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set log   [open $::env(ECO_CHANGE_LIST) w]
set_dont_use $::env(DONT_USE_CELLS)

proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

define_process_corner -ext_model_index 0 X
extract_corners $::env(OBJECTS_DIR)/9_rev3_before.spef
report_corner_slack start

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
# Lines of the plan files: "rewire INSTANCE PIN NET" moves a pin to a net,
# "cell NAME MASTER {PIN NET ...}" adds a cell. A net that does not exist is
# made. Every pin is moved before any cell is added, so a cell that takes
# over a driver's net finds it free.
set rewires {}
set cells {}
foreach plan_file $::env(ECO_PLANS) {
    set channel [open $plan_file]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        switch -- [lindex $line 0] {
            rewire  { lappend rewires [lrange $line 1 end] }
            cell    { lappend cells [lrange $line 1 end] }
            default { error "rev3_layout: unknown plan line: $line" }
        }
    }
    close $channel
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "rev3_layout: no instance $name"
    }
    return $inst
}

proc net_of {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [lsearch -exact $touched [$net getName]] < 0} {
        lappend touched [$net getName]
    }
}

proc connect {iterm net_name} {
    set net [net_of $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

foreach rewire $rewires {
    lassign $rewire inst_name pin net_name
    set iterm [[instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "rev3_layout: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    connect $iterm $net_name
    puts $log "rewire $inst_name/$pin from [expr {$old eq "NULL" ? "-" : [$old getName]}] to $net_name"
}

set new_cells {}
foreach cell $cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "rev3_layout: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "rev3_layout: $master_name has no pin $pin"
        }
        connect $iterm $net_name
    }
    lappend new_cells $inst
    puts $log "cell $name $master_name $pins"
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Each new cell starts at the mean place of the placed cells on its nets,
# new cells placed earlier in the same pass included, and is then legalized
# with every other cell locked.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {![dict exists $before $other_name] && [lsearch -exact $placed $other_name] < 0} continue
                lassign [centre $other_inst] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setPlacementStatus PLACED
        if {[lsearch -exact $placed [$inst getName]] < 0} {
            lappend placed [$inst getName]
        }
    }
}
if {[llength $placed] != [llength $new_cells]} {
    error "rev3_layout: [expr {[llength $new_cells] - [llength $placed]}] new cells have no placed neighbour"
}
global_connect

foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $log [format "place %-18s %-22s at %8.3f %8.3f um" [$inst getName] [[$inst getMaster] getName] \
                   [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The wires of every net whose pins changed are taken up and routed again.
set rerouted {}
foreach net_name $touched {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net_name
}
puts $log "nets rerouted [llength $rerouted]: [lsort $rerouted]"
set rerouted [llength $rerouted]
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/9_rev3_drc.rpt -verbose 1

extract_corners $::env(OBJECTS_DIR)/9_rev3_routed.spef
report_corner_slack routed

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# An end that the change leaves under the release's setup floor
# (RECOVER_SETUP_FLOOR, ps) or under its hold target (ECO_HOLD_TARGET, ps) is
# repaired as in the release's ECO stage: setup back to RECOVER_SETUP_MARGIN
# by the repairer, hold by a delay cell before each pin. Only the new and
# changed cells move, and their nets are routed again.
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

proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc unchanged {snapshot inst} {
    set name [$inst getName]
    return [expr {[dict exists $snapshot $name] &&
                  [dict get $snapshot $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
}

set hold_target $::env(ECO_HOLD_TARGET)
set setup_floor  $::env(RECOVER_SETUP_FLOOR)
set setup_misses [failing_ends max $setup_floor]
set hold_misses  [failing_ends min $hold_target]
puts "rev3: [llength $setup_misses] endpoints under $setup_floor ps of setup and [llength $hold_misses] under $hold_target ps of hold after routing"
if {[llength $setup_misses] || [llength $hold_misses]} {
    set snapshot [cell_snapshot]
    global_route -start_incremental
    if {[llength $setup_misses]} {
        repair_timing -setup -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose
    }
    set delay_cell [lindex $::env(HOLD_DELAY_CELLS) 0]
    unset_dont_use [get_lib_cells $delay_cell]
    set count 0
    for {set round 0} {$round < 3} {incr round} {
        set pins [failing_ends min $hold_target]
        if {![llength $pins]} break
        foreach pin $pins {
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
                -buffer_name eco_r3_hold -net_name eco_r3_hold
            incr count
        }
        estimate_parasitics -placement
    }
    set_dont_use [get_lib_cells $delay_cell]
    puts $log "hold delay cells $count"
    foreach inst [$block getInsts] {
        if {[unchanged $snapshot $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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
        if {[unchanged $snapshot $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr changed
            }
        }
    }
    puts $log "repair: wires of $changed nets taken up"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/9_rev3_repair_drc.rpt -verbose 1
}

# ------------------------------------------------------------------------------
# Fill and results
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Every cell of the start keeps its master and place, but for the repair's.
set moved 0
set resized 0
set removed 0
foreach name [dict keys $before] {
    if {[string match FILLER* $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        puts $log "cell removed: $name"
        continue
    }
    lassign [dict get $before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        puts $log "cell resized: $name $master to [[$inst getMaster] getName]"
    }
    if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y} {
        incr moved
        puts $log "cell moved: $name"
    }
}
puts $log "start cells moved $moved, resized $resized, removed $removed; new cells [llength $new_cells]"

extract_corners $::env(OBJECTS_DIR)/9_rev3_after.spef
report_corner_slack rev3

set results $::env(RESULTS_DIR)
write_db  $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
close $log
puts "rev3_layout: [llength $new_cells] new cells, [llength $rewires] pins moved, $rerouted nets rerouted, database written to $results"

