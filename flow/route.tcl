# ============================================================================
# route.tcl  Routing layers and track adjustments
# ============================================================================

# The floorplan stored the clock on M4 and up; the tree stays on M5 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed routing crowds M2 and M3 with pin escapes, so global routing
# leaves more of their tracks free and moves wire up to M4 and M5. At 0.5
# and 0.4 it overflowed on M6.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
