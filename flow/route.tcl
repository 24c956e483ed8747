# ============================================================================
# route.tcl  Routing layers and clock wire model
# ============================================================================

# The floorplan stored the clock on M4 and up; the tree stays on M5 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
