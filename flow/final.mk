# ============================================================================
# final.mk  Final report and GDS
# ============================================================================

export POST_FINAL_REPORT_TCL = $(TMC_ROOT)/flow/final.tcl

# The grid's drop is judged at sign-off from the chip's feed points, not
# from every M7 strap as the stock report does
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
