# ============================================================================
# global_route.tcl    Routing layers and reserve for global routing
# ============================================================================

# A quarter of each layer is held back for pin access, but 15% of the
# horizontal M2, M4 and M6. With a quarter, 11 gcell edges on them ended a
# track over at the west edge's fabric pins (tightest 97% at 18.2, 95.8 um);
# they were 22%, 32% and 32% used across the die.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
