# ============================================================================
# report_port_hold.tcl  Hold at FF of every input port, tree and final
# ============================================================================
# Runs in the flow's environment. PORT_HOLD_STAGE is cts (the tree stage's
# database on placement parasitics) or final (the routed database and its
# extraction). Both read the signed-off constraints.

source $::env(SCRIPTS_DIR)/load.tcl

set stage final
if {[info exists ::env(PORT_HOLD_STAGE)]} { set stage $::env(PORT_HOLD_STAGE) }

switch $stage {
    cts {
        load_design 4_cts.odb 4_cts.sdc
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    final {
        load_design 6_final.odb 6_final.sdc
        set spef $::env(RESULTS_DIR)/6_final.spef
        if {![file readable $spef]} {
            puts "report_port_hold: FAIL, no $spef"
            exit 1
        }
        set_propagated_clock [all_clocks]
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
    }
    default {
        puts "report_port_hold: FAIL, PORT_HOLD_STAGE is cts or final, not $stage"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Worst hold path from each input
# ----------------------------------------------------------------------------
set clock_ports [get_ports -quiet [list clk_core clk_apb]]
set clock_names [lmap port $clock_ports {get_full_name $port}]

set output [file join $::env(REPORTS_DIR) port_hold_$stage.txt]
set stream [open $output w]
set timed 0
set untimed {}
set worst {}
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in $clock_names} continue
    set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1 \
                   -from [get_ports $port]]
    if {[llength $paths] == 0} {
        lappend untimed $port
        continue
    }
    set path  [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    set end   [get_full_name [$path pin]]
    puts $stream [format "%-28s %9.2f  %s" $port $slack $end]
    lappend worst [list $port $slack $end]
    incr timed
}
close $stream

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts "report_port_hold: stage $stage, $timed inputs timed, [llength $untimed] without a hold path"
if {[llength $untimed]} {
    puts "  without a path: [lrange $untimed 0 9]"
}
puts "Worst inputs at FF (ps):"
foreach entry [lrange [lsort -real -index 1 $worst] 0 9] {
    puts [format "  %-28s %9.2f  %s" {*}$entry]
}
if {$timed == 0} {
    puts "report_port_hold: FAIL, no input timed"
    exit 1
}
set lowest [lindex [lsort -real -index 1 $worst] 0]
puts [format "report_port_hold: PASS, %s worst %.2f ps at %s, list in %s" \
          $stage [lindex $lowest 1] [lindex $lowest 0] $output]
exit 0
