# ============================================================================
# cts_post.tcl  SRAM clocks on the tree, constraints again, repair
# ============================================================================

# ORFS sources this file inside a procedure
global sram_gates

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lead  $::env(TMC_SRAM_CLOCK_LEAD)

source $::env(TMC_ROOT)/flow/timing_report.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# SRAM clock gates onto the register tree
# ----------------------------------------------------------------------------
# Each gate joins the output net of an ungated tree buffer within 80 um,
# chosen so that the SRAM pin is clocked about TMC_SRAM_CLOCK_LEAD ahead
# of the median flip-flop within 25 um, at SS. The early clock covers the
# SRAM's hold at FF.
proc centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Port behind a tree net, through buffers alone; gated nets give ""
proc tree_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Ungated buffers of the tree, by the port that they follow
set buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    dict lappend buffers [tree_root $output] [list $inst $output]
}
set clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"]

foreach entry $sram_gates {
    lassign $entry gate_name root_name sram_pin
    set gate  [$block findInst $gate_name]
    set clock [$gate findITerm CLK]
    lassign [centre [[$block findInst [lindex [split $sram_pin /] 0]] \
                         findITerm [lindex [split $sram_pin /] 1]]] pin_x pin_y

    set arrivals {}
    foreach pin $clock_pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[$iterm getInst] getMaster] eq "NULL"} continue
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lassign [centre $iterm] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > 25 * $dbu} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0 || [get_property [lindex $clocks 0] name] ne $root_name} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        error "cts_post.tcl: no flip-flop of $root_name near $sram_pin"
    }
    set arrivals [lsort -real $arrivals]
    set target [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $lead}]

    lassign [centre $clock] gate_x gate_y
    set best ""
    set best_error 1e9
    foreach candidate [dict get $buffers $root_name] {
        lassign $candidate buffer net
        lassign [centre [$buffer findITerm Y]] x y
        set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
        if {$distance > 80} continue
        $clock connect $net
        set arrival [get_property [get_pins $sram_pin] arrival_max_rise]
        $clock disconnect
        if {$arrival eq "" || $arrival eq "INF"} continue
        # A short wire wins a near tie
        set error [expr {abs($arrival - $target) + 0.1 * $distance}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        error "cts_post.tcl: no tree buffer near $gate_name"
    }
    $clock connect $best
    puts [format "SRAM clock %-40s on %-40s %6.1f ps, target %6.1f ps" \
        $sram_pin [$best getName] $best_arrival $target]
}

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(TMC_FUNC_SDC)

# Both sign-off modes hold scan_en by case analysis, so its own paths are
# never timed there. The flow leaves it free for the shift paths through
# SI, and drops the paths from the port itself.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement

# Shift paths ordered by clock arrival before hold repair
source $::env(TMC_ROOT)/flow/scan_reorder.tcl
estimate_parasitics -placement

report_corners $::env(REPORTS_DIR)/4_cts_timing.rpt "after the tree, before repair"
report_tree $::env(REPORTS_DIR)/4_cts_clock.rpt

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners $::env(REPORTS_DIR)/4_cts_timing.rpt "after repair" append
report_tree $::env(REPORTS_DIR)/4_cts_clock.rpt append
