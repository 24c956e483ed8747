# ============================================================================
# scan_reorder.tcl  Scan chains reordered by clock arrival after the tree
# ============================================================================
# Sourced by flow/cts_post.tcl once the tree is built and the functional
# SDC is read again, before hold repair.
#
# Placement stitched each chain as a path through its column
# (flow/scan_stitch.tcl). Neighbours on that path often hang on different
# leaves of the tree, so that a shift path can be launched early and
# captured late, and hold repair then put a buffer on most scan inputs
# (run C1: 7,426 of the 8,759 hold endpoints under the margin at FF were
# SI pins). Here each chain keeps its cells and its ends, and is cut into
# segments of TMC_SCAN_SEGMENT cells along its placement path. Within a
# segment the cells are grouped by the net on their clock pin and the
# groups follow one another from the latest clock to the earliest, so that
# the clock skew of a shift path inside a segment adds to its hold slack.
# Inside a group the placement order stays. Only the paths between
# segments can still need hold buffers.
#
# The last cell of each chain stays last: the stitcher chose it so that no
# chain ends on a synchronizer's first stage.

# ORFS sources the calling script inside a procedure, so what the
# procedures below share lives in the global namespace
set ::block    [ord::get_db_block]
set ::segment  $::env(TMC_SCAN_SEGMENT)
set ::arrivals [dict create]

# Scan input and output of a chain cell: SI and QN of a scan flip-flop, or
# the B1 input of the mux ahead of a flip-flop with set and reset
proc scan_pins {inst} {
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master]} {
        return [list [$inst findITerm SI] [$inst findITerm QN]]
    }
    set mux [$::block findInst "[$inst getName]_scan_mux"]
    if {$mux eq "NULL"} {
        error "scan_reorder.tcl: [$inst getName] ($master) has no scan input"
    }
    return [list [$mux findITerm B1] [$inst findITerm QN]]
}

# Latest clock arrival at a cell's clock pin, in ps, read once before any
# change to the netlist
proc clock_arrival {inst} {
    set name [$inst getName]
    if {![dict exists $::arrivals $name]} {
        set arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e20} {
            error "scan_reorder.tcl: no clock arrival at $name/CLK"
        }
        dict set ::arrivals $name $arrival
    }
    return [dict get $::arrivals $name]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
set chains [dict create]
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^(\d+) (.+)$} $line -> index name]} {
        error "scan_reorder.tcl: unreadable chain line '$line'"
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "scan_reorder.tcl: chain $index cell $name is not in the database"
    }
    if {[string match spare_* $name]} {
        error "scan_reorder.tcl: spare flip-flop $name on chain $index"
    }
    dict lappend chains $index $inst
}
close $file
if {[dict size $chains] != 16} {
    error "scan_reorder.tcl: [dict size $chains] chains in scan_chains.txt, 16 expected"
}
dict for {index cells} $chains {
    foreach inst $cells { clock_arrival $inst }
}

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------
proc reorder {cells} {
    set segment $::segment
    set last [lindex $cells end]
    set body [lrange $cells 0 end-1]
    set order {}
    for {set start 0} {$start < [llength $body]} {incr start $segment} {
        set part [lrange $body $start [expr {$start + $segment - 1}]]
        # Groups by clock net, in placement order inside each group
        set groups [dict create]
        foreach inst $part {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set ranked {}
        dict for {net members} $groups {
            set sum 0.0
            foreach inst $members { set sum [expr {$sum + [clock_arrival $inst]}] }
            lappend ranked [list [expr {$sum / [llength $members]}] $members]
        }
        foreach entry [lsort -real -decreasing -index 0 $ranked] {
            lappend order {*}[lindex $entry 1]
        }
    }
    lappend order $last
    return $order
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------
# Remove a net left without loads, with the buffers behind it
proc prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return 0 }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return 0 }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
    return 1
}

# Shift paths whose capturing cell is clocked more than 5 ps after the
# launching one, and the largest such lag, in ps
proc shift_lags {cells} {
    set late 0
    set worst 0.0
    for {set k 1} {$k < [llength $cells]} {incr k} {
        set lag [expr {[clock_arrival [lindex $cells $k]] - [clock_arrival [lindex $cells [expr {$k - 1}]]]}]
        if {$lag > 5.0} { incr late }
        set worst [expr {max($worst, $lag)}]
    }
    return [list $late $worst]
}

set order  [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
set report [open $::env(REPORTS_DIR)/scan_reorder.rpt w]
set pruned 0
dict for {index cells} $chains {
    lassign [shift_lags $cells] late_before worst_before
    set new [reorder $cells]
    if {[llength $new] != [llength $cells]} {
        error "scan_reorder.tcl: chain $index lost cells"
    }

    # The chain's scan input net feeds the new first cell
    lassign [scan_pins [lindex $cells 0]] head_input
    set net [$head_input getNet]
    set old_nets {}
    foreach inst [lrange $new 0 end-1] {
        lassign [scan_pins $inst] scan_input output
        set old [$scan_input getNet]
        if {$old ne $net} {
            $scan_input disconnect
            $scan_input connect $net
            lappend old_nets $old
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            error "scan_reorder.tcl: [$inst getName]/QN has no net"
        }
        puts $order "$index [$inst getName]"
    }
    set inst [lindex $new end]
    lassign [scan_pins $inst] scan_input
    set old [$scan_input getNet]
    if {$old ne $net} {
        $scan_input disconnect
        $scan_input connect $net
        lappend old_nets $old
    }
    puts $order "$index [$inst getName]"

    # Buffers that only fed a moved scan input go
    foreach old $old_nets { incr pruned [prune $old] }

    lassign [shift_lags $new] late_after worst_after
    puts $report [format "chain %2d  %5d cells  captured over 5 ps after launch: %5d before, %5d after  largest lag %6.1f ps before, %6.1f ps after" \
        $index [llength $new] $late_before $late_after $worst_before $worst_after]
}
close $order
close $report
puts "Scan reorder: chains reordered in segments of $::segment cells by clock arrival, $pruned nets pruned"
