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
# Delay buffers that overshoot
# ----------------------------------------------------------------------------
source $::env(TMC_ROOT)/flow/clock_balance.tcl
set balanced [balance_clock $block clk_core $::env(TMC_CLOCK_WINDOW) 12]
puts "Clock balance: $balanced delay buffers taken out before the SRAM clocks join"

# ----------------------------------------------------------------------------
# Registers on inner tree nets
# ----------------------------------------------------------------------------
# The tree builder leaves a few registers on nets that also drive tree
# buffers. They arrive first and set the skew (run C4: the four earliest
# sinks, moved only by the routing ECO), so each joins a leaf net of its
# own gate, or of the ungated tree, within 40 um.
lassign [balance_attach_inner $block clk_core [expr {$::env(TMC_CLOCK_SLEW_SS) - 5.0}] 40] moved inner
estimate_parasitics -placement
puts "Clock leaves: $moved of $inner registers on inner tree nets moved to leaf nets"

# The earliest register of the tree bounds the SRAM clocks below
set clock_floor 1e30
foreach sink [dict get [balance_walk $block clk_core] sinks] {
    set arrival [balance_arrival [lindex $sink 0]]
    if {$arrival ne ""} { set clock_floor [expr {min($clock_floor, $arrival)}] }
}

# ----------------------------------------------------------------------------
# SRAM clock gates onto the register tree
# ----------------------------------------------------------------------------
# Each gate joins the output net of an ungated leaf buffer within 80 um,
# chosen so that the SRAM pin is clocked about TMC_SRAM_CLOCK_LEAD ahead
# of the median flip-flop within 25 um, at SS, but not before the earliest
# register of the tree, which would widen the skew. The early clock covers
# the SRAM's hold at FF.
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

# Ungated leaf buffers of the tree, by the port that they follow. A gate
# on a net higher up slows every branch below that net, and the gates
# hung after it: in the first trial of run C4, the latest register moved
# from 351.8 to 364.3 ps, and one SRAM pin from 306.6 ps when its gate
# was hung to 346.9 ps after the rest.
set buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    dict lappend buffers [tree_root $output] [list $inst $output]
}
set clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"]

# Worst slew over the loads of a net
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# An SRAM clock pin takes 206 ps of slew at SS behind ICGx1 and meets the
# tree's limit behind ICGx3, so the gates take that size before they are
# hung and the choice below sees their final load.
foreach entry $sram_gates {
    [$block findInst [lindex $entry 0]] swapMaster [$db findMaster ICGx3_ASAP7_75t_SL]
}

# Hang one gate on the tree net that brings its SRAM pin nearest the target
# Latest arrival of the net's own loads
proc latest_load {net} {
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set arrival [balance_arrival $iterm]
        if {$arrival ne ""} { set latest [expr {max($latest, $arrival)}] }
    }
    return $latest
}

# Latest register below each leaf net of the ungated tree, and below the
# whole tree
proc latest_below {block port buffers} {
    set leaf_nets [dict create]
    foreach candidate [dict get $buffers $port] { dict set leaf_nets [[lindex $candidate 1] getName] 1 }
    set tree [balance_walk $block $port]
    set latest [dict create]
    set overall 0.0
    foreach sink [dict get $tree sinks] {
        set iterm [lindex $sink 0]
        set arrival [balance_arrival $iterm]
        if {$arrival eq ""} continue
        set overall [expr {max($overall, $arrival)}]
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            if {[dict exists $leaf_nets [$net getName]]} {
                set name [$net getName]
                if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
                    dict set latest $name $arrival
                }
                break
            }
            set driver [net_driver $net]
            if {$driver eq ""} break
            set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set input [$driver findITerm $pin]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    dict set latest "" $overall
    return $latest
}

proc hang_sram_gate {block gate_name root_name sram_pin target buffers latest} {
    set dbu   [$block getDbUnitsPerMicron]
    set clock [[$block findInst $gate_name] findITerm CLK]
    lassign [centre $clock] gate_x gate_y
    set overall [dict get $latest ""]
    set best ""
    set best_error 1e9
    foreach candidate [dict get $buffers $root_name] {
        lassign $candidate buffer net
        lassign [centre [$buffer findITerm Y]] x y
        set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
        if {$distance > 80} continue
        set before [latest_load $net]
        $clock connect $net
        set arrival [get_property [get_pins $sram_pin] arrival_max_rise]
        set slew [worst_load_slew $net]
        set delay [expr {max(0.0, [latest_load $net] - $before)}]
        $clock disconnect
        if {$arrival eq "" || $arrival eq "INF"} continue

        # A short wire wins a near tie. The gate's load delays every
        # register below the net: in run V6 three SRAM gates on one leaf
        # with the reference capture's bank gates set the insertion at SS,
        # so a net whose latest register would then pass the tree's latest
        # pays twice that excess, and every net pays half its delay. A net
        # that the gate would take past the tree's slew limit at any of its
        # loads is taken only where no other is near.
        set below [expr {[dict exists $latest [$net getName]] ? [dict get $latest [$net getName]] : 0.0}]
        set error [expr {abs($arrival - $target) + 0.1 * $distance + 0.5 * $delay
                         + 2.0 * max(0.0, $below + $delay - $overall)}]
        if {$slew > $::env(TMC_CLOCK_SLEW_SS)} { set error [expr {$error + 1000.0}] }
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

set sram_targets [dict create]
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
    set target [expr {max([lindex $arrivals [expr {[llength $arrivals] / 2}]] - $lead, $clock_floor)}]

    dict set sram_targets $gate_name $target
    hang_sram_gate $block $gate_name $root_name $sram_pin $target $buffers [latest_below $block $root_name $buffers]
}

foreach entry $sram_gates {
    lassign $entry gate_name root_name sram_pin
    puts [format "SRAM clock %-40s at %6.1f ps, target %6.1f ps" $sram_pin \
        [get_property [get_pins $sram_pin] arrival_max_rise] [dict get $sram_targets $gate_name]]
}

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1

# Both sign-off modes hold scan_en by case analysis, so its own paths are
# never timed there. The flow leaves it free for the shift paths through
# SI, and drops the paths from the port itself.
proc read_tree_constraints {} {
    source $::env(TMC_FUNC_SDC)
    set_false_path -from [get_ports scan_en]
    set_max_fanout $::env(TMC_MAX_FANOUT) [current_design]
    estimate_parasitics -placement
}
read_tree_constraints

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Sign-off holds every clock pin to 60 ps at TT, a corner that the flow
# does not load. The tree's cells switch 1.4 to 1.5 times slower at SS than
# at TT, so each driver whose clock pins see more than TMC_CLOCK_SLEW_SS at
# SS is sized up until none does.
proc larger_master {master} {
    set ladders {BUF {x2 x3 x4 x5 x8 x10 x12f x16f x24} ICG {x1 x2 x3 x4 x5}}
    if {![regexp {^(BUF|ICG)(x\d+f?)_ASAP7_75t_(\w+)$} [$master getName] -> kind size vt]} {
        return NULL
    }
    set ladder [dict get $ladders $kind]
    set next [lindex $ladder [expr {[lsearch -exact $ladder $size] + 1}]]
    if {$next eq "" || [lsearch -exact $ladder $size] < 0} { return NULL }
    return [$::db findMaster ${kind}${next}_ASAP7_75t_$vt]
}

set ::db $db
proc size_up_tree {block} {
    set tree_pins [concat \
        [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] \
        [get_pins -of_objects [get_cells -filter "ref_name=~ICG*"] -filter "name==CLK"]]
    set upsized 0
    for {set round 1} {$round <= 3} {incr round} {
        set drivers [dict create]
        set worst 0.0
        set worst_pin ""
        foreach pin $tree_pins {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew <= $::env(TMC_CLOCK_SLEW_SS)} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] 1 }
            }
        }
        puts [format "Clock slew round %d: worst %.1f ps at SS at %s, %d drivers over %s ps" \
            $round $worst $worst_pin [dict size $drivers] $::env(TMC_CLOCK_SLEW_SS)]
        if {[dict size $drivers] == 0} break
        foreach name [dict keys $drivers] {
            set inst [$block findInst $name]
            set master [larger_master [$inst getMaster]]
            if {$master eq "NULL"} {
                puts "Clock slew: [$inst getName] ([[$inst getMaster] getName]) has no larger size"
                continue
            }
            $inst swapMaster $master
            incr upsized
        }
        estimate_parasitics -placement
    }
    puts "Clock slew: $upsized tree drivers sized up"
}
size_up_tree $block

# Sizing moves the arrivals, so the delay buffers are judged once more,
# and the drivers that then take more loads are sized again
set balanced [balance_clock $block clk_core $::env(TMC_CLOCK_WINDOW) 12]
puts "Clock balance: $balanced delay buffers taken out after sizing"
size_up_tree $block

# ----------------------------------------------------------------------------
# Late registers
# ----------------------------------------------------------------------------
# The latest registers set the insertion. In the first release 1.2 tree they
# hung on a net of a reference capture bank gate that ran 93 um from end to
# end, 24 ps of wire behind its buffer at SS. Each round moves every
# register within TMC_CLOCK_LATE of the latest to a leaf net of its own
# gate within 30 um whose registers arrive at least 15 ps earlier, at most
# two to a net, among nets whose loads stay 5 ps under the tree's slew
# limit. A round that does not bring the latest register earlier is undone,
# and the slew sizing runs again on the final tree.
set pulled [balance_pull_late $block clk_core $::env(TMC_CLOCK_LATE) 30 \
                [expr {$::env(TMC_CLOCK_SLEW_SS) - 5.0}] 6]
puts "Clock late: $pulled registers moved to earlier leaf nets"
size_up_tree $block

# Shift paths ordered by clock arrival before hold repair
source $::env(TMC_ROOT)/flow/scan_reorder.tcl

# The spare flip-flops keep their leaf nets, and repair leaves them alone
foreach inst [$block getInsts] {
    if {[string match spare_*_dff_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement

report_corners $::env(REPORTS_DIR)/4_cts_timing.rpt "after the tree, before repair"
report_tree $::env(REPORTS_DIR)/4_cts_clock.rpt

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------
# Slew and capacitance with the margins of placement, then setup. Hold
# repair may also take the HB delay cells, which carry a hold path's delay
# in fewer cells than BUFx2 (run C2: 3,373 cells in place of 5,632).
repair_design_helper
repair_timing_helper -setup
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing_helper -hold

# Port input hold
# The port paths lost up to 25 ps of hold slack at FF from this estimate
# to extraction in run V7, most on their wire from the pin, and scan_in[5]
# ended at +6.5 ps. They are repaired again here against minimum input
# delays lowered by TMC_PORT_HOLD_EXTRA, which no internal path sees, and
# the constraints are then read as signed off.
set ::tmc_port_hold_extra $::env(TMC_PORT_HOLD_EXTRA)
read_tree_constraints
report_corners $::env(REPORTS_DIR)/4_cts_port_hold.rpt "port inputs with minimum delays lowered by $::tmc_port_hold_extra ps"
repair_timing_helper -hold
unset ::tmc_port_hold_extra
read_tree_constraints
set_dont_use $delay_cells

# Return-input delay cells that drive long wires go to faster twins here,
# on estimated wire, so that the routing ECO finds few left
source $::env(TMC_ROOT)/flow/vt_swaps.tcl
estimate_parasitics -placement
set hold_floor [expr {min([sta::worst_slack_cmd min], $::env(HOLD_SLACK_MARGIN) * 1e-12)}]
set out [open $::env(REPORTS_DIR)/4_cts_return.rpt w]
set swaps [return_delay_cells $::env(TMC_RETURN_SLEW_SS) $::env(HOLD_SLACK_MARGIN) $hold_floor $out]
close $out
puts "Return inputs: [llength $swaps] delay cells swapped to faster twins"
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners $::env(REPORTS_DIR)/4_cts_timing.rpt "after repair" append
report_tree $::env(REPORTS_DIR)/4_cts_clock.rpt append

# Arrivals at SS after repair, as the flow estimates them
set arrivals {}
foreach sink [dict get [balance_walk $block clk_core] sinks] {
    set arrival [balance_arrival [lindex $sink 0]]
    if {$arrival ne ""} { lappend arrivals [list $arrival [balance_tree_pins [lindex $sink 0]]] }
}
set arrivals [lsort -real -index 0 $arrivals]
puts [format "Clock tree clk_core: %d sinks at %.1f ps (%s) to %.1f ps (%s) at SS" [llength $arrivals] \
    {*}[lindex $arrivals 0] {*}[lindex $arrivals end]]
