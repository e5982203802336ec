# ============================================================================
# global_route.tcl    Routing layers and capacity for global routing
# ============================================================================

# A quarter of each layer is held back for pin access, but a fifth of M3
# and M6. With a quarter, global routing ended one track over capacity on M3
# at the centre channel's north mouth, where the pairs' pin wiring leaves the
# channel, and later on M6 between two supply straps at the west edge of
# g_data[4]; M3 and M6 were 27% and 26% used across the partition.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M6 0.20

set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
