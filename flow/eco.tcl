# ============================================================================
# eco.tcl  Slew, setup and hold repair on the routed database by Vt swaps,
#          and the choice of clock moves for flow/eco_route.tcl
# ============================================================================
# Repair at global route works on estimated wire, and after extraction a
# few long nets of the return bus miss the 320 ps transition limit at SS.
# An LVT or RVT cell and its SLVT twin share one layout apart from the
# threshold implant, so swapping the driver of such a net to SLVT changes
# no placement and no wire.
#
# extract_parasitics drops the router's patches from the wires, so the
# swaps are chosen in one session (TMC_ECO_STEP = choose) and applied to a
# fresh copy of the routed database in a second (TMC_ECO_STEP = apply).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(TMC_ROOT)/flow/timing_report.tcl
source $::env(TMC_ROOT)/flow/vt_swaps.tcl

set db     [ord::get_db]
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set swaps  $::env(OBJECTS_DIR)/5_4_eco_swaps.txt

# ----------------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------------
if {$::env(TMC_ECO_STEP) eq "apply"} {
    set block [ord::get_db_block]
    set count 0
    set stream [open $swaps]
    foreach line [split [read $stream] "\n"] {
        if {$line eq ""} continue
        if {![regexp {^(\S+) (\S+)$} $line -> name master]} {
            error "eco.tcl: unreadable line '$line' in $swaps"
        }
        set inst [$block findInst $name]
        set twin [$db findMaster $master]
        if {$inst eq "NULL" || $twin eq "NULL" || [$inst isDoNotTouch]} {
            error "eco.tcl: cannot swap $name to $master"
        }
        $inst swapMaster $twin
        incr count
    }
    close $stream
    puts "ECO: $count drivers swapped in the routed database"
    write_db $::env(RESULTS_DIR)/5_4_eco.odb
    exit
}

close [open $report w]

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_corners $::env(REPORTS_DIR)/5_4_eco_timing.rpt "extracted, before the swaps"

# ----------------------------------------------------------------------------
# Registers on inner nets of the clock tree
# ----------------------------------------------------------------------------
# The tree builder leaves a few registers on nets that also drive tree
# buffers, a level or more above the leaves, and they arrive first: the
# four earliest sinks of run C4 (250.9 to 262.3 ps at SS, extracted; the
# next at 268.0 ps) hung on nets of the fourth level. Each such register
# moves to a leaf net of the same gate, or of the ungated tree, within
# 40 um: the one whose registers arrive earliest at or after the earliest
# register on any leaf net, so that its clock moves as little as it can,
# among those whose loads stay 5 ps under the tree's slew limit. Leaf nets
# are judged by the extracted arrivals and slews of their own loads, since
# a trial connection would drop the extracted wire of the net. A move is
# left out when the register's hold slack at FF, or the setup slack of the
# paths that it launches at SS, would fall under 3 ps by the shift. Spare
# flip-flops are dont_touch and never move.
# flow/eco_route.tcl makes the moves and routes the touched nets again.
source $::env(TMC_ROOT)/flow/clock_balance.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} { return 1e-9 }
    return [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]
}

set tree   [balance_leaves $block clk_core]
set inner  [dict get $tree inner]
set leaves [dict get $tree leaves]
set floor  [dict get $tree floor]

set moves {}
set out [open $report a]
puts $out "clock: [llength $inner] sinks on inner tree nets, earliest sink on a leaf net [format %.1f $floor] ps at SS"
foreach entry $inner {
    lassign $entry iterm before
    set name [balance_tree_pins $iterm]
    set inst [$iterm getInst]
    set old  [$iterm getNet]
    if {[$inst isDoNotTouch]} {
        puts $out [format "  %s on %s at %.1f ps: dont_touch, left" $name [$old getName] $before]
        continue
    }
    set best ""
    lassign [balance_leaf_choice $block $leaves $floor $iterm [expr {$::env(TMC_CLOCK_SLEW_SS) - 5.0}] 40] \
        best best_arrival
    if {$best eq ""} {
        puts $out [format "  %s on %s at %.1f ps: no leaf net near, left" $name [$old getName] $before]
        continue
    }
    set shift [expr {($best_arrival - $before) * 1e-12}]
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]
    set hold  [worst_slack min -to $inputs]
    set setup [worst_slack max -from [get_pins $name]]
    if {$hold - $shift < 3e-12 || $setup - $shift < 3e-12} {
        puts $out [format "  %s on %s at %.1f ps: %s at %.1f ps would leave hold %.1f ps, setup %.1f ps; left" \
            $name [$old getName] $before [$best getName] $best_arrival \
            [expr {($hold - $shift) * 1e12}] [expr {($setup - $shift) * 1e12}]]
        continue
    }
    lappend moves [list [$inst getName] [[$iterm getMTerm] getName] [$best getName]]
    puts $out [format "  %s from %s (%.1f ps) to %s (%.1f ps), hold %.1f ps and setup %.1f ps before" \
        $name [$old getName] $before [$best getName] $best_arrival [expr {$hold * 1e12}] [expr {$setup * 1e12}]]
}
close $out
puts "ECO: [llength $moves] of [llength $inner] registers on inner tree nets to move to leaf nets"

# ----------------------------------------------------------------------------
# Port registers outside the clock window
# ----------------------------------------------------------------------------
# Sign-off holds the registers on port paths within 5% of the period of
# their mean clock arrival. The spare flip-flops changed the tree of
# release 1.3, and in its first release run one port register,
# u_fetch_gen.quiet_count[11], arrived 52.1 ps after the mean at SS. A
# port register further than TMC_PORT_WINDOW from the mean (extracted, SS)
# moves to a leaf net of its own gate within 40 um whose median arrival
# lies 5 ps inside the window, the one nearest its own arrival whose move
# leaves the four slacks of the register at least 3 ps (moved 52 ps to the
# mean, it would have broken the hold of the paths it launches).
# Registers that capture from a data input or launch to an output,
# through combinational cells
proc is_register {inst} {
    return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc port_registers {block} {
    set found [dict create]
    set seen  [dict create]
    set nets  {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk_|rst_|inst_id|scan_|test_mode)} $name]} continue
        if {[$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[is_register $inst]} {
                dict set found [$inst getName] $inst
            } elseif {![[$inst getMaster] isSequential]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    set seen [dict create]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[is_register $inst]} {
                dict set found [$inst getName] $inst
            } elseif {![[$inst getMaster] isSequential]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
                }
            }
        }
    }
    return [dict values $found]
}

set port_arrivals [dict create]
foreach inst [port_registers $block] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        if {![dict exists $leaves [net_domain [$iterm getNet]]]} continue
        set arrival [balance_arrival $iterm]
        if {$arrival ne ""} { dict set port_arrivals [balance_tree_pins $iterm] [list $iterm $arrival] }
    }
}
set port_window [expr {$::env(TMC_PORT_WINDOW)}]
set port_mean 0.0
dict for {name entry} $port_arrivals { set port_mean [expr {$port_mean + [lindex $entry 1]}] }
set port_mean [expr {[dict size $port_arrivals] ? $port_mean / [dict size $port_arrivals] : 0.0}]
set out [open $report a]
puts $out [format "port registers: %d on clk_core trees, mean %.1f ps at SS, window %.1f ps" \
    [dict size $port_arrivals] $port_mean $port_window]
set port_moves 0
dict for {name entry} $port_arrivals {
    lassign $entry iterm before
    if {abs($before - $port_mean) <= $port_window} continue
    set inst [$iterm getInst]
    set old  [$iterm getNet]
    if {[$inst isDoNotTouch]} {
        puts $out [format "  %s at %.1f ps: dont_touch, left" $name $before]
        continue
    }
    lassign [$iterm getAvgXY] found x0 y0
    set candidates {}
    set domain [net_domain $old]
    if {[dict exists $leaves $domain]} {
        dict for {net_name leaf} [dict get $leaves $domain] {
            lassign $leaf net median slew
            if {$net_name eq [$old getName] || $slew > $::env(TMC_CLOCK_SLEW_SS) - 5.0} continue
            if {abs($median - $port_mean) > $port_window - 5.0} continue
            set box [$net getTermBBox]
            set dx [expr {max(0, [$box xMin] - $x0, $x0 - [$box xMax])}]
            set dy [expr {max(0, [$box yMin] - $y0, $y0 - [$box yMax])}]
            if {double($dx + $dy) / $dbu > 40} continue
            lappend candidates [list $net $median [expr {abs($median - $before)}]]
        }
    }

    # The smallest move into the window that keeps every slack
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]
    set setup_in  [worst_slack max -to $inputs]
    set hold_in   [worst_slack min -to $inputs]
    set setup_out [worst_slack max -from [get_pins $name]]
    set hold_out  [worst_slack min -from [get_pins $name]]
    set best ""
    foreach candidate [lsort -real -index 2 $candidates] {
        lassign $candidate net median
        set shift [expr {($median - $before) * 1e-12}]
        set slacks [list [expr {$setup_in + $shift}] [expr {$hold_in - $shift}] \
                         [expr {$setup_out - $shift}] [expr {$hold_out + $shift}]]
        if {[tcl::mathfunc::min {*}$slacks] >= 3e-12} {
            set best $net
            set best_arrival $median
            break
        }
    }
    if {$best eq ""} {
        puts $out [format "  %s on %s at %.1f ps: %d leaf nets in the window within 40 um, none keeps setup and hold (%s ps before); left" \
            $name [$old getName] $before [llength $candidates] \
            [join [lmap slack [list $setup_in $hold_in $setup_out $hold_out] {format %.1f [expr {$slack * 1e12}]}] " "]]
        continue
    }
    lappend moves [list [$inst getName] [[$iterm getMTerm] getName] [$best getName]]
    incr port_moves
    puts $out [format "  %s from %s (%.1f ps) to %s (%.1f ps), setup and hold after %s ps" \
        $name [$old getName] $before [$best getName] $best_arrival \
        [join [lmap slack $slacks {format %.1f [expr {$slack * 1e12}]}] " "]]
}
close $out
puts "ECO: $port_moves of [dict size $port_arrivals] port registers moved toward the mean clock arrival"
if {[dict size $port_arrivals] == 0} { error "eco.tcl: no port register found" }
set stream [open $::env(OBJECTS_DIR)/5_4_eco_clock.txt w]
foreach move $moves { puts $stream [join $move " "] }
close $stream

# ----------------------------------------------------------------------------
# Drivers of pins over the slew limit
# ----------------------------------------------------------------------------
proc slew_violators {} {
    set file $::env(OBJECTS_DIR)/5_4_eco_slew.rpt
    report_check_types -max_slew -violators > $file
    set pins {}
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $stream
    return [lsort -unique $pins]
}

proc slew_driver {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$pin eq ""} { return "" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { return [$driver getInst] }
    }
    return ""
}

set swapped {}
for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators]
    set out [open $report a]
    puts $out "round $round: [llength $pins] pins over the slew limit"
    set changed 0
    foreach pin $pins {
        set inst [slew_driver $pin]
        if {$inst eq ""} {
            puts $out "  $pin: no driving cell"
            continue
        }
        if {[$inst isDoNotTouch]} {
            puts $out "  $pin: driver [$inst getName] is dont_touch, left"
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} {
            puts $out "  $pin: driver [$inst getName] is $master, left"
            continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} {
            puts $out "  $pin: no SLVT twin of $master"
            continue
        }
        $inst swapMaster $twin
        lappend swapped [list [$inst getName] ${base}_ASAP7_75t_SL]
        puts $out "  $pin: driver [$inst getName] $master to ${base}_ASAP7_75t_SL"
        incr changed
    }
    close $out
    if {$changed == 0} break
}

set left [slew_violators]
set out [open $report a]
puts $out "swapped [llength $swapped] drivers, [llength $left] pins over the limit left: $left"
close $out
puts "ECO: [llength $swapped] drivers swapped to SLVT, [llength $left] slew violations left"

# Drivers whose nets stay over the limit are split by the routing ECO
# (flow/eco_route.tcl)
set split [dict create]
foreach pin $left {
    set inst [slew_driver $pin]
    if {$inst ne ""} { dict set split [$inst getName] 1 }
}
set stream [open $::env(OBJECTS_DIR)/5_4_eco_split.txt w]
foreach name [dict keys $split] { puts $stream $name }
close $stream

# ----------------------------------------------------------------------------
# Setup at SS by faster twins
# ----------------------------------------------------------------------------
# Repair at global route meets setup on estimated wire, and extraction can
# leave an endpoint a few ps short where a leaf of the tree lands early.
# A cell of the data path, from the endpoint back to the launching
# flip-flop (left as it is), goes to its SLVT twin, which shares its
# layout. A swap that does not raise the endpoint's slack, or takes hold at
# FF below its value before this step or below the hold margin, whichever
# is lower, is undone.
# Release 1.2 aims at 10 ps of setup at SS and of hold at FF (run V6 left
# +3.8 and +4.8 ps), so both steps work up to that margin
set hold_margin  10.0
set setup_margin 10.0
set hold_floor [expr {min([sta::worst_slack_cmd min], $hold_margin * 1e-12)}]
set out [open $report a]
puts $out "setup: endpoints under $setup_margin ps at SS, hold floor [format %.1f [expr {$hold_floor * 1e12}]] ps"

# Slack at an endpoint that may also be an output port or an SRAM bus pin,
# which the 10 ps margin reaches (ref_out_data, wdata_in). An endpoint can
# end paths of several groups, and the first one returned is not always
# the worst: the slot registers of the reference capture end clk_core paths
# and the maximum-delay paths from inst_id, and in run V9a the latter's
# 142.8 ps hid -7.0 ps in clk_core.
proc end_slack {name delay} {
    set to [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $to] == 0} { set to [get_pins -quiet $name] }
    if {[llength $to] == 0} { set to [get_ports -quiet $name] }
    if {[llength $to] == 0} { error "eco.tcl: no pin or port $name" }
    set ends [find_timing_paths -path_delay $delay -endpoint_path_count 1 -group_path_count 1000 -to $to]
    if {[llength $ends] == 0} { return 1.0 }
    return [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
}

# Cells of a path from its endpoint back (a path lists its pins from the
# endpoint); the cell with a clock pin that launches it is included when
# asked. A swap rebuilds the timing graph, so
# paths are read before any swap.
proc path_cells {end launch} {
    set cells {}
    foreach pin [lrange [[$end path] pins] 1 end] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set clocked [llength [get_pins -quiet -of_objects $cell -filter "is_clock==1"]]
        if {$clocked && !$launch} break
        lappend cells [sta::sta_to_db_inst $cell]
        if {$clocked} break
    }
    return $cells
}

set targets {}
foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                 -slack_max $setup_margin] {
    lappend targets [list [get_full_name [$end pin]] [path_cells $end 0]]
}

set sped 0
foreach target $targets {
    lassign $target name cells
    set before [end_slack $name max]
    set slack $before
    foreach inst $cells {
        if {$slack * 1e12 >= $setup_margin} break
        if {[$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        set trial [end_slack $name max]
        if {$trial <= $slack || [sta::worst_slack_cmd min] < $hold_floor} {
            $inst swapMaster [$db findMaster $master]
            continue
        }
        set slack $trial
        lappend swapped [list [$inst getName] [$twin getName]]
        incr sped
        puts $out "  $name: [$inst getName] $master to [$twin getName]"
    }
    puts $out [format "  %s: %.1f to %.1f ps" $name [expr {$before * 1e12}] [expr {$slack * 1e12}]]
}
set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
puts $out "setup: $sped cells swapped, [llength $ends] endpoints under 0 ps left"
close $out
puts "ECO: $sped cells swapped to SLVT for setup, [llength $ends] setup misses left"

# ----------------------------------------------------------------------------
# Return inputs: delay cells that drive long wires
# ----------------------------------------------------------------------------
# The tree stage swaps the delay cells whose output slew it estimates over
# TMC_RETURN_SLEW_SS; this step takes those that extraction shows over
# 100 ps.
set out [open $report a]
set faster [return_delay_cells 100.0 $hold_margin $hold_floor $out]
close $out
lappend swapped {*}$faster
puts "ECO: [llength $faster] delay cells on return inputs swapped to faster twins"

# ----------------------------------------------------------------------------
# Hold at FF by slower twins
# ----------------------------------------------------------------------------
# Hold repair meets its margin on estimated wire, and extraction can leave
# an endpoint just under it, where two leaves of the tree lie far apart in
# arrival. A cell of the data path, from the endpoint back to the launching
# flip-flop, goes to its slower twin (SLVT to LVT, LVT to RVT), which shares
# its layout. A swap that takes setup at SS below its value before this
# step, or below the setup margin, whichever is lower, is undone.
set setup_floor [expr {min([sta::worst_slack_cmd max], $setup_margin * 1e-12)}]
set out [open $report a]
puts $out "hold: endpoints under $hold_margin ps at FF, setup floor [format %.1f [expr {$setup_floor * 1e12}]] ps"

proc hold_slack {name} {
    return [end_slack $name min]
}

# Endpoints and the cells of their data paths, nearest the endpoint first,
# the launching flip-flop last
set targets {}
foreach end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                 -slack_max $hold_margin] {
    lappend targets [list [get_full_name [$end pin]] [path_cells $end 1]]
}

set held 0
foreach target $targets {
    lassign $target name cells
    set before [hold_slack $name]
    set slack $before
    foreach inst $cells {
        if {$slack * 1e12 >= $hold_margin} break
        if {[$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base vt]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        set trial [hold_slack $name]
        if {$trial <= $slack || [sta::worst_slack_cmd max] < $setup_floor} {
            $inst swapMaster [$db findMaster $master]
            continue
        }
        set slack $trial
        lappend swapped [list [$inst getName] [$twin getName]]
        incr held
        puts $out "  $name: [$inst getName] $master to [$twin getName]"
    }
    puts $out [format "  %s: %.1f to %.1f ps" $name [expr {$before * 1e12}] [expr {$slack * 1e12}]]
}
set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
puts $out "hold: $held cells swapped, [llength $ends] endpoints under 0 ps left"
close $out
puts "ECO: $held cells swapped to slower twins for hold, [llength $ends] hold misses left"
report_corners $::env(REPORTS_DIR)/5_4_eco_timing.rpt "extracted, after the swaps" append

set stream [open $swaps w]
foreach entry $swapped {
    puts $stream [join $entry " "]
}
close $stream
