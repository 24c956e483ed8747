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

# Repair leaves this share of each slew and capacitance limit in hand, so
# that long nets stay inside the limits once they are routed and extracted
# (run V2: 28 pins over 320 ps on the return-bus copies after extraction,
# all met by repair with estimated wire)
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Repair also bounds the fanout of every signal net (flow/place_resize.tcl).
# Repair buffers of run V6 drove up to 121 pins, which the router warned of
# (DRT-0120), and in run V4 two of them, with 66 and 108 loads, missed the
# slew limit once extracted and needed the routing ECO.
export PRE_RESIZE_TCL = $(TMC_ROOT)/flow/place_resize.tcl
export TMC_MAX_FANOUT = 32
