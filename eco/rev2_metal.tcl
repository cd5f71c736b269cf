# ------------------------------------------------------------------------------
# rev2_metal.tcl : metal-only ECO of revision 2 on spare cells
# ------------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(ECO_REPORTS_TCL)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set log   [open $::env(ECO_CHANGE_LIST) w]

# ------------------------------------------------------------------------------
# Change plan
# ------------------------------------------------------------------------------
# Each spare gate: its name in the plan, the spare cell kind, the input pins
# with their nets, the output pin and net, and the cells whose places set the
# aim of the gate. A name in angle brackets is a gate of the plan.
#
# STATUS bit 6 clear request (write & STATUS & wdata[6] & unit enable):
#   _033158_ is NOT(word == STATUS), _003164_ the inverted unit enable of the
#   register unit, _032986_ NOT(write_access), _003897_ NOT(wdata_q[6]).
# Registered clear (failed_clear_q): a spare flop on the ungated clock. The
#   flop has only QN, so an inverter restores the register's polarity.
# Migration unit gate enable: unit_enable_q takes OR(old next state, clear).
# STATUS bit 6 next state: the AO221 term (NOT demote & switch) becomes
#   (failed_clear_q & NOT set); _043283_ is NOT(set).
# ID bits 0 and 1 of the read data: _033152_ is NOT(word == ID), _033185_
#   NOT(read hit), _033165_ the read value of bit 0, _033186_ the inverted
#   read value of bit 1 with its hit.
set plan {
    {clear_select NOR2   {A _033158_ B _003164_}          {Y eco_clear_select}
        {_065275_ u_regs.enable_q$_SDFF_PP1_}}
    {clear_data   NOR2   {A _032986_ B _003897_}          {Y eco_clear_data}
        {_065103_ u_regs.wdata_q[6]$_DFFE_PP_}}
    {clear_n      NAND2  {A eco_clear_select B eco_clear_data} {Y eco_clear_n}
        {<clear_select> <clear_data> _075372_ u_migrate.unit_enable_q$_SDFF_PP1_}}
    {clear        INV    {A eco_clear_n}                  {Y eco_clear}
        {<clear_n> _075372_}}
    {clear_q      DFFHQN {D eco_clear CLK @ungated}       {QN eco_failed_clear_q_n}
        {<clear> _075372_}}
    {clear_q_inv  INV    {A eco_failed_clear_q_n}         {Y eco_failed_clear_q}
        {<clear_q> _075372_}}
    {enable_old   INV    {A _045491_}                     {Y eco_enable_old_n}
        {_077569_ u_migrate.unit_enable_q$_SDFF_PP1_}}
    {enable       NAND2  {A eco_enable_old_n B eco_clear_n} {Y eco_enable_next}
        {<enable_old> u_migrate.unit_enable_q$_SDFF_PP1_}}
    {id_bit0      NAND2  {A _033165_ B _033152_}          {Y eco_id_bit0_n}
        {_065282_ _065269_ _065286_}}
    {id_bit0_inv  INV    {A eco_id_bit0_n}                {Y eco_id_bit0}
        {<id_bit0> _065286_}}
    {id_bit1      OAI21  {A1 _033152_ A2 _033185_ B _033186_} {Y eco_id_bit1}
        {_065303_ _065269_ _065302_ _065306_}}
}

# Existing pins that move to a new net: instance, pin, old net, new net.
set rewires {
    {u_migrate.unit_enable_q$_SDFF_PP1_ D  _045491_  eco_enable_next}
    {_075372_                           A1 net11437  eco_failed_clear_q}
    {_075372_                           A2 _023842_  _043283_}
    {_065286_                           A1 _033165_  eco_id_bit0}
    {_065306_                           A1 _033187_  eco_id_bit1}
}

set spare_masters {
    NOR2   NOR2x1_ASAP7_75t_L
    NAND2  NAND2x1_ASAP7_75t_L
    OAI21  OAI21x1_ASAP7_75t_L
    INV    INVx2_ASAP7_75t_L
    BUF    BUFx4_ASAP7_75t_L
    DFFHQN DFFHQNx1_ASAP7_75t_R
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "rev2_metal: no instance $name"
    }
    return $inst
}

proc net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "rev2_metal: no net $name"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every net named by the plan exists and drives the pins it is said to.
foreach rewire $rewires {
    lassign $rewire inst_name pin old_net new_net
    set iterm [[instance $inst_name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_net} {
        error "rev2_metal: $inst_name/$pin is on [[$iterm getNet] getName], not $old_net"
    }
}

define_process_corner -ext_model_index 0 X
proc extract_corners {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
extract_corners $::env(OBJECTS_DIR)/9_rev2_before.spef
report_corner_slack start

# Every cell's master and place, and every net's wire, before the change.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# A spare is free while its output is open. The nearest free spare of each
# kind to the aim (the mean place of the gate's anchor cells) is taken.
proc free_spares {master_name} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master_name} continue
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        if {$open} {
            lappend result $inst
        }
    }
    return $result
}

set taken {}
set placed {}
foreach gate $plan {
    lassign $gate gate_name kind inputs outputs anchors
    set xs {}
    set ys {}
    foreach anchor $anchors {
        if {[regexp {^<(.*)>$} $anchor -> other]} {
            lassign [centre [dict get $placed $other]] x y
        } else {
            lassign [centre [instance $anchor]] x y
        }
        lappend xs $x
        lappend ys $y
    }
    set aim_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set aim_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    set best {}
    set best_distance {}
    foreach spare [free_spares [dict get $spare_masters $kind]] {
        if {[lsearch -exact $taken [$spare getName]] >= 0} continue
        lassign [centre $spare] x y
        set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "rev2_metal: no free spare $kind for $gate_name"
    }
    lappend taken [$best getName]
    dict set placed $gate_name $best
    puts $log [format "spare %-14s %-6s %-26s aim %7.2f %7.2f um  distance %6.2f um" $gate_name $kind \
                   [$best getName] [expr {double($aim_x) / $dbu}] [expr {double($aim_y) / $dbu}] \
                   [expr {double($best_distance) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
global_route -start_incremental

set touched {}
proc touch {net} {
    global touched
    if {[lsearch -exact $touched [$net getName]] < 0} {
        lappend touched [$net getName]
    }
}

proc connect {iterm net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $net_name]
    }
    # Spare gates and their tie nets are kept from repair by dont_touch,
    # which is lifted for the edit and set again.
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    touch $net
}

# The spare flop takes its clock from the ungated clock leaf nearest to it.
proc nearest_ungated_leaf {inst} {
    lassign [centre $inst] x y
    set best {}
    set best_distance {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_leaf_*_clk [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [centre [$iterm getInst]] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [$net getName]
                set best_distance $distance
            }
        }
    }
    return $best
}

foreach gate $plan {
    lassign $gate gate_name kind inputs outputs anchors
    set spare [dict get $placed $gate_name]
    foreach {pin net_name} $inputs {
        if {$net_name eq "@ungated"} {
            set net_name [nearest_ungated_leaf $spare]
            puts $log "clock  $gate_name takes $net_name"
        }
        connect [$spare findITerm $pin] $net_name
    }
    foreach {pin net_name} $outputs {
        connect [$spare findITerm $pin] $net_name
    }
}
foreach rewire $rewires {
    lassign $rewire inst_name pin old_net new_net
    connect [[instance $inst_name] findITerm $pin] $new_net
    puts $log "rewire $inst_name/$pin from $old_net to $new_net"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Only the wires of the nets whose pins changed are taken up and routed
# again. The tie nets of the used clusters lose pins too.
foreach net_name $touched {
    set net [net $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $log "nets touched [llength $touched]: [lsort $touched]"
global_route -end_incremental

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/9_rev2_drc.rpt -verbose 1

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# No cell may be added, removed, moved, resized or turned.
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts $log "cell changed: $name"
        incr changed_cells
    }
}
if {$changed_cells || [llength [$block getInsts]] != [dict size $before]} {
    error "rev2_metal: $changed_cells cells changed, [llength [$block getInsts]] against [dict size $before] before"
}

extract_corners $::env(OBJECTS_DIR)/9_rev2_after.spef
report_corner_slack rev2

set results $::env(RESULTS_DIR)
write_db  $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
close $log
puts "rev2_metal: [llength $taken] spare cells used, [llength $touched] nets rerouted, database written to $results"
