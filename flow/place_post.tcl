# ============================================================================
# place_post.tcl  Supplies of new cells, placed timing at the slow corner
# ============================================================================

# Repair buffers join the supply nets
global_connect

set report $::env(REPORTS_DIR)/3_place_timing.rpt
file delete $report

report_design_area >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report

puts "Placed timing: WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, report in $report"
