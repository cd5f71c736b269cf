# ------------------------------------------------------------------------------
# global_route.tcl : routing layers and capacity before global routing
# ------------------------------------------------------------------------------
# Signals use M2 to M7 (M1 only for pin access) and the tree's upper levels M6
# and M7. M8 and M9 belong to the chip's grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A quarter of the tracks is held back on M2 to M4, where the router needs room
# to reach cell pins. M5 to M7 carry no cell pins, and over the SRAM macros M6
# is the only layer that runs east to west: with a quarter held back there too,
# the page buffer columns overflowed by 224 to 313 tracks, all of which
# detailed routing then used without a violation (run 10).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15

# ------------------------------------------------------------------------------
# Input port buffers
# ------------------------------------------------------------------------------
# Setup repair during placement took out the input buffer of cmp_tx_ready, so
# the port met two gates directly (sign-off, run 07). Every input port that
# drives logic other than buffers gets a buffer again before global routing,
# held against the repairs that follow. Clock ports are left to the tree.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set logic_loads 0
    foreach iterm [$net getITerms] {
        set cell [get_cells [[$iterm getInst] getName]]
        if {![get_property $cell is_buffer]} {
            incr logic_loads
        }
    }
    if {$logic_loads == 0} continue
    lassign [$bterm getFirstPinLocation] found x y
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name ${name}_port_buffer]
    set_dont_touch $buffer
    puts "global_route: input buffer for [$bterm getName]"
    incr port_buffers
}
detailed_placement
puts "global_route: $port_buffers input ports buffered again"
