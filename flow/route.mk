# ============================================================================
# route.mk  Global and detailed routing, M2 to M7
# ============================================================================

# The clock tree is routed on M5 to M7
export MIN_CLK_ROUTING_LAYER = M5

export PRE_GLOBAL_ROUTE_TCL  = $(TMC_ROOT)/flow/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TMC_ROOT)/flow/route_post.tcl

export SKIP_INCREMENTAL_REPAIR = 0
