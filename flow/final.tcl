# ============================================================================
# final.tcl  Extracted timing at each corner
# ============================================================================

source $::env(TMC_ROOT)/flow/timing_report.tcl

# The stock report reads the SPEF once, for the first corner alone
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_corners $::env(REPORTS_DIR)/6_final_timing.rpt "extracted"
report_tree $::env(REPORTS_DIR)/6_final_clock.rpt
