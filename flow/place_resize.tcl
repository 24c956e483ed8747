# ============================================================================
# place_resize.tcl  Fanout bound for repair at placement
# ============================================================================

set_max_fanout $::env(TMC_MAX_FANOUT) [current_design]
