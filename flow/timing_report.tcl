# ============================================================================
# timing_report.tcl  Slack and clock tree at both corners
# ============================================================================

proc report_corners {file title {mode write}} {
    set out [open $file [expr {$mode eq "append" ? "a" : "w"}]]
    puts $out "== $title"
    foreach corner {slow fast} {
        set setup_wns [expr {[sta::worst_slack_scene $corner max] * 1e12}]
        set setup_tns [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}]
        set hold_wns  [expr {[sta::worst_slack_scene $corner min] * 1e12}]
        set hold_tns  [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]
        set line [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" \
                      $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        puts $out $line
        puts "Timing $title: $line"
    }
    close $out
    report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $file
    report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $file
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} >> $file
    report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} >> $file
}

proc report_tree {file {mode write}} {
    if {$mode ne "append"} { close [open $file w] }
    foreach corner {slow fast} {
        report_clock_latency -scenes $corner >> $file
        report_clock_skew -setup -scenes $corner >> $file
        report_clock_skew -hold -scenes $corner >> $file
    }
}
