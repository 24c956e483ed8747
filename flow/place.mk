# ============================================================================
# place.mk  Placement and scan stitching
# ============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(TMC_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(TMC_ROOT)/flow/place_post.tcl

# Keeps FOOTPRINT_TCL set in the place stage, so the pins stay where
# flow/pins.tcl put them
export KEEP_VARS = 1
