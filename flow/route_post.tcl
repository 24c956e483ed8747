# ============================================================================
# route_post.tcl  Timing and congestion at global route
# ============================================================================

source $::env(TMC_ROOT)/flow/timing_report.tcl

estimate_parasitics -global_routing
report_corners $::env(REPORTS_DIR)/5_grt_timing.rpt "at global route"
report_tree $::env(REPORTS_DIR)/5_grt_clock.rpt
