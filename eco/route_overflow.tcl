# ------------------------------------------------------------------------------
# route_overflow.tcl : global route overflow of a final placement
# ------------------------------------------------------------------------------
# A routed layout's own wires hide its congestion from the global router, so
# they are taken up in this session, which saves nothing, and the placement
# is routed globally with the layers and capacity of flow/global_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
