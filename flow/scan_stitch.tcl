# ============================================================================
# scan_stitch.tcl  Sixteen scan chains ordered by placement
# ============================================================================

# ORFS sources this file inside a procedure
global block flops

set block [ord::get_db_block]

# Source of a net, seen through buffers and inverters: a port or a pin
proc signal_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $bterm }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [signal_source $net]
        if {$source eq ""} { return "" }
        if {[string match "*dbBTerm*" $source]} { return [$source getName] }
        set inst [$source getInst]
        if {![string match "ICG*" [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm CLK] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Pass-through register at mid-width
# ----------------------------------------------------------------------------
# Bit k of the return bus enters at one y on the west edge and leaves at
# the same y on the east edge. Its register goes halfway across at that y,
# and the input buffer next to its pin, so that the wire from the pin
# gives the ref_in hold budget of -20 ps part of the 42 ps it asks at FF,
# in place of hold buffers crowded at the west pins.
set core [$block getCoreArea]
set columns 6
set pitch [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
set placed 0
proc return_bits {} {
    set bits {ref_in_valid pass_valid}
    for {set k 0} {$k < 8} {incr k} { lappend bits "ref_in_tag\[$k\]" "pass_tag\\\[$k\\\]" }
    for {set k 0} {$k < 256} {incr k} { lappend bits "ref_in_data\[$k\]" "pass_data\\\[$k\\\]" }
    return $bits
}
set column 0
foreach {port register} [return_bits] {
    set bterm [$block findBTerm $port]
    set flop [$block findInst "u_ref_capture.${register}\$_DFF_P_"]
    if {$bterm eq "NULL" || $flop eq "NULL"} {
        error "scan_stitch.tcl: no pin $port or register u_ref_capture.$register"
    }
    set box [$bterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Input buffer at the pin
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set height [[$inst getMaster] getHeight]
        $inst setLocation [$core xMin] [expr {$pin_y - $height / 2}]
        $inst setPlacementStatus PLACED
    }

    set master [$flop getMaster]
    set x [expr {$mid_x + ($column - $columns / 2) * $pitch}]
    $flop setLocation $x [expr {max([$core yMin], $pin_y - [$master getHeight] / 2)}]
    $flop setPlacementStatus PLACED
    set column [expr {($column + 1) % $columns}]
    incr placed
}
puts "Scan stitch: $placed pass-through registers placed at mid-width"

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------
# Each cell is {name x y scan-input-iterm output-iterm first-stage}.
# Spare flip-flops stay off the chains, with SE and SI on their tie.
set domains {clk_core {} clk_apb {}}
set flops {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master]} {
        set scan_input [$inst findITerm SI]
    } elseif {[string match "DFFASRHQN*" $master]} {
        set mux [$block findInst "[$inst getName]_scan_mux"]
        if {$mux eq "NULL"} continue
        set scan_input [$mux findITerm B1]
    } else {
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict set flops [$inst getName] [list $inst $x $y $scan_input [$inst findITerm QN] $clock]
    dict lappend domains $clock [$inst getName]
}

# A synchronizer's first stage takes D from a flip-flop of the other clock.
# The synchronizers' synchronous reset puts a gate ahead of D, so their
# first stages are also known by the register name of tmc_sync and
# tmc_reset_sync.
proc first_stage {name} {
    if {[string match "*.stage_first*" $name]} { return 1 }
    lassign [dict get $::flops $name] inst x y scan_input output clock
    set source [signal_source [[$inst findITerm D] getNet]]
    if {$source eq "" || [string match "*dbBTerm*" $source]} { return 0 }
    set driver [$source getInst]
    if {![dict exists $::flops [$driver getName]]} { return 0 }
    return [expr {[lindex [dict get $::flops [$driver getName]] 5] ne $clock}]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# A chain runs north through the west half of its column and back south
# through the east half, so that both ends lie near the scan pins.
proc column_order {names} {
    set by_x [lsort -real -index 1 [lmap name $names {list $name [lindex [dict get $::flops $name] 1]}]]
    set half [expr {[llength $by_x] / 2}]
    set up   [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
    set down [lmap item [lrange $by_x $half end] {lindex $item 0}]
    set up   [lsort -command {apply {{a b} {
        expr {[lindex [dict get $::flops $a] 2] - [lindex [dict get $::flops $b] 2]}}}} $up]
    set down [lsort -command {apply {{a b} {
        expr {[lindex [dict get $::flops $b] 2] - [lindex [dict get $::flops $a] 2]}}}} $down]
    return [concat $up $down]
}

# Chains 0 to 14 take equal shares of the core flip-flops in columns from
# west to east. Chain 15 holds the APB domain.
set core [lsort -real -index 1 [lmap name [dict get $domains clk_core] {
    list $name [lindex [dict get $flops $name] 1]}]]
set chains {}
set count [llength $core]
for {set i 0} {$i < 15} {incr i} {
    set first [expr {$i * $count / 15}]
    set last  [expr {($i + 1) * $count / 15 - 1}]
    lappend chains [column_order [lmap item [lrange $core $first $last] {lindex $item 0}]]
}
lappend chains [column_order [dict get $domains clk_apb]]

# No chain may end on a synchronizer's first stage, because the scan output
# would then load it. The last other cell of the chain is moved to the end.
for {set i 0} {$i < 16} {incr i} {
    set chain [lindex $chains $i]
    if {![first_stage [lindex $chain end]]} continue
    for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
        if {![first_stage [lindex $chain $k]]} break
    }
    set moved [lindex $chain $k]
    set chain [concat [lreplace $chain $k $k] [list $moved]]
    lset chains $i $chain
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Remove a net left without loads, with the buffers and tie cells behind it
proc prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} { return }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Buffer between an output port and its logic, or "" where the port's net
# has other loads or no buffer drives it
proc port_buffer {bterm} {
    set net [$bterm getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver eq "" || $loads > 0 || [llength [$net getBTerms]] != 1 ||
        ![string match BUF* [[$driver getMaster] getName]]} {
        return ""
    }
    return $driver
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order  [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set i 0} {$i < 16} {incr i} {
    set chain [lindex $chains $i]
    set scan_in  [$block findBTerm "scan_in\[$i\]"]
    set scan_out [$block findBTerm "scan_out\[$i\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$i\]"]
        $scan_in connect $net
    }
    foreach name $chain {
        lassign [dict get $flops $name] inst x y scan_input output clock
        $scan_input connect $net
        set net [output_net $output]
        puts $order "$i $name"
    }

    # The RTL ties the scan output low, so placement left it without a
    # buffer. It gets one of its own, which takes the chain's end, so no
    # functional output shares a net with a scan output.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    prune $old_net
    set port_net [odb::dbNet_create $block "scan_out_port_$i"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$i"]
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net

    puts $report [format "chain %2d  %-8s %5d cells  first %s  last %s" $i \
        [lindex [dict get $flops [lindex $chain 0]] 5] [llength $chain] \
        [lindex $chain 0] [lindex $chain end]]
}
close $order
close $report
puts "Scan stitch: [llength [dict get $domains clk_core]] core and [llength [dict get $domains clk_apb]] APB cells on 16 chains"

# ----------------------------------------------------------------------------
# Output buffers at their pins
# ----------------------------------------------------------------------------
# Timing-driven placement pulls port buffers in towards their logic, which
# leaves a long wire between the last driver and the pin (up to 96 um on
# ref_out_valid). That wire is then timed into the block's clock-to-output
# arcs at the load of the moment, so each buffer goes back to its pin.
set core [$block getCoreArea]
set moved 0
set unbuffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} {
        lappend unbuffered [$bterm getName]
        continue
    }
    set master [$buffer getMaster]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
}
puts "Scan stitch: $moved output buffers placed at their pins, [llength $unbuffered] outputs without one: $unbuffered"
