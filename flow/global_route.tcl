# ------------------------------------------------------------------------------
# global_route.tcl : routing layers and capacity before global routing
# ------------------------------------------------------------------------------
# Signals use M2 to M7 (M1 only for pin access) and the tree's upper levels M6
# and M7. M8 and M9 belong to the chip's grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
