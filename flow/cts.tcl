# ------------------------------------------------------------------------------
# cts.tcl : clock gates, macro clock pins and clock wires before the tree
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------
# The tree's upper levels are routed on M6 and M7, its leaf nets mostly on M5.
# M7 is the block's top routing layer.
set_wire_rc -clock -layer M5
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M7

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# before the registers that feed them. Their clock pins are taken off here and
# hung on their unit's register tree once it is built (post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Bank clock gates
# ------------------------------------------------------------------------------
# Synthesis maps the bank gates that it infers to ICGx1, which drives a leaf
# cluster only through a root buffer of its own. A stronger gate takes that
# buffer's load directly.
set bank_gate_master [[ord::get_db] findMaster $::env(CTS_BANK_GATE_CELL)]
set bank_gates 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *u_unit_gate* $name]} continue
    if {![get_property [get_cells $name] is_clock_gate]} continue
    $inst swapMaster $bank_gate_master
    incr bank_gates
}
puts "cts: $bank_gates bank clock gates swapped to $::env(CTS_BANK_GATE_CELL)"

# ------------------------------------------------------------------------------
# Unit clock gates at the root
# ------------------------------------------------------------------------------
# The unit gates are the RTL's own, one in each unit wrapper. They stand in a
# row of pairs around the core centre, where the trunk ends. Gates that
# synthesis inferred for banks fed straight from the clock port stay where
# the placer put them, beside their flops: in the first routed run all 422
# gates on the port net were taken for unit gates and pulled to the root,
# which stretched every branch below them to 463 ps of insertion delay.
set core   [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set gate_pitch_x [expr {round(3.0 * $dbu)}]
set gate_pitch_y [expr {round(2 * 0.27 * $dbu)}]

set unit_gates {}
foreach port {clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {[string match *u_unit_gate* $name] && [get_property [get_cells $name] is_clock_gate]} {
            lappend unit_gates $name
        }
    }
}

# Each gate drives the top of its unit's tree, so it is upsized. The tree
# builder would move the gates toward their loads, so they are fixed.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set count [llength $unit_gates]
set index 0
foreach name [lsort $unit_gates] {
    set column [expr {$index / 2 - $count / 4}]
    set row    [expr {$index % 2}]
    set inst [$block findInst $name]
    $inst swapMaster $gate_master
    $inst setLocation [expr {$centre_x + $column * $gate_pitch_x}] \
                      [expr {$centre_y + $row * $gate_pitch_y}]
    $inst setPlacementStatus PLACED
    incr index
}
detailed_placement
foreach name $unit_gates {
    [$block findInst $name] setPlacementStatus FIRM
}
puts "cts: $count unit clock gates placed at the root"
