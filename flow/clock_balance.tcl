# ============================================================================
# clock_balance.tcl  Delay buffers and sinks of the clock tree
# ============================================================================

# The tree builder pads the shorter branches with delay buffers
# (delaybuf_*) so that each branch reaches its estimate of the deepest
# one. Its estimate of a gated branch differs from the timer's: at SS the
# padded branches arrived up to 70 ps after the unpadded ones (run C4), and
# set insertion and skew. Each round times the tree at SS, as the flow
# estimates it (clock wire on M5), and takes out the delay buffers whose
# every register arrives later than the earliest register of the tree plus
# TMC_CLOCK_WINDOW, as long as none of them then arrives before that
# earliest register. A buffer's loads join the net that drove it.
#
# Sourced by flow/cts_post.tcl before the SRAM clocks join the tree, with
# the clock propagated and parasitics estimated.

proc balance_tree_pins {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc balance_arrival {iterm} {
    set arrival [get_property [get_pins [balance_tree_pins $iterm]] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e20} { return "" }
    return $arrival
}

# Walk the tree of one clock port. Returns a dict: "sinks" lists the
# clock pins of registers and SRAMs, each with the delay buffers above it;
# "buffers" maps each delay buffer to its sinks.
proc balance_walk {block port} {
    set sinks {}
    set below [dict create]
    set stack [list [list [[$block findBTerm $port] getNet] {}]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net above
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend stack [list [[$inst findITerm GCLK] getNet] $above]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set next $above
                if {[string match delaybuf_* [$inst getName]]} { lappend next [$inst getName] }
                lappend stack [list [[$inst findITerm Y] getNet] $next]
            } elseif {([regexp {^(SDF|DFF|DHL|DLL)} $master] && [[$iterm getMTerm] getName] eq "CLK")
                      || ([[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] in {rclk wclk})} {
                lappend sinks [list $iterm $above]
                foreach name $above { dict lappend below $name [expr {[llength $sinks] - 1}] }
            }
        }
    }
    return [dict create sinks $sinks buffers $below]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The gate above a tree net, or the port for the ungated tree
proc net_domain {net} {
    while 1 {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        if {![string match BUF* [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
}

# A tree buffer drives a net with loads; the tree builder's dummy loads
# (clkload*, buffers and inverters) drive none
proc drives_buffers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} { return 1 }
        }
    }
    return 0
}

# Registers on inner tree nets, and the leaf nets of each domain with the
# median arrival and worst slew of their loads; floor is the earliest
# register on any leaf net
proc balance_leaves {block port} {
    set leaf_sinks [dict create]
    set inner {}
    foreach sink [dict get [balance_walk $block $port] sinks] {
        set iterm [lindex $sink 0]
        set net [$iterm getNet]
        set arrival [balance_arrival $iterm]
        if {$arrival eq ""} continue
        if {[drives_buffers $net]} {
            lappend inner [list $iterm $arrival]
        } else {
            dict lappend leaf_sinks [$net getName] $arrival
        }
    }
    set leaves [dict create]
    set floor 1e30
    dict for {net_name arrivals} $leaf_sinks {
        set net [$block findNet $net_name]
        set arrivals [lsort -real $arrivals]
        set slew 0.0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set slew [expr {max($slew, [get_property [get_pins [balance_tree_pins $load]] slew_max])}]
        }
        dict set leaves [net_domain $net] $net_name \
            [list $net [lindex $arrivals [expr {[llength $arrivals] / 2}]] $slew]
        set floor [expr {min($floor, [lindex $arrivals 0])}]
    }
    return [dict create inner $inner leaves $leaves floor $floor]
}

# The leaf net of the register's own domain within max_distance (um) whose
# registers arrive earliest at or after the floor, among those whose loads
# stay under slew_limit; returns the net and its median arrival, or ""
proc balance_leaf_choice {block leaves floor iterm slew_limit max_distance} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x0 y0
    set domain [net_domain [$iterm getNet]]
    if {![dict exists $leaves $domain]} { return "" }
    set best ""
    set best_error 1e9
    dict for {net_name leaf} [dict get $leaves $domain] {
        lassign $leaf net arrival slew
        if {$arrival < $floor || $slew > $slew_limit} continue
        set box [$net getTermBBox]
        set dx [expr {max(0, [$box xMin] - $x0, $x0 - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y0, $y0 - [$box yMax])}]
        set distance [expr {double($dx + $dy) / $dbu}]
        if {$distance > $max_distance} continue
        set error [expr {$arrival - $floor + 0.1 * $distance}]
        if {$error < $best_error} {
            set best [list $net $arrival]
            set best_error $error
        }
    }
    return $best
}

# Registers on inner tree nets join a leaf net of their own domain
proc balance_attach_inner {block port slew_limit max_distance} {
    set tree  [balance_leaves $block $port]
    set moved 0
    foreach entry [dict get $tree inner] {
        lassign $entry iterm before
        set choice [balance_leaf_choice $block [dict get $tree leaves] [dict get $tree floor] \
                        $iterm $slew_limit $max_distance]
        if {$choice eq ""} {
            puts [format "Clock leaves: %s on %s at %.1f ps, no leaf net near" \
                [balance_tree_pins $iterm] [[$iterm getNet] getName] $before]
            continue
        }
        lassign $choice net arrival
        puts [format "Clock leaves: %s from %s (%.1f ps) to %s (%.1f ps)" \
            [balance_tree_pins $iterm] [[$iterm getNet] getName] $before [$net getName] $arrival]
        $iterm disconnect
        $iterm connect $net
        incr moved
    }
    return [list $moved [llength [dict get $tree inner]]]
}

# Latest register of a port's tree
proc balance_latest {block port} {
    set latest 0.0
    foreach sink [dict get [balance_walk $block $port] sinks] {
        set arrival [balance_arrival [lindex $sink 0]]
        if {$arrival ne ""} { set latest [expr {max($latest, $arrival)}] }
    }
    return $latest
}

# Registers within window of the latest move to an earlier leaf net of
# their own domain; a round that gains nothing is undone
proc balance_pull_late {block port window max_distance slew_limit rounds} {
    set dbu [$block getDbUnitsPerMicron]
    set pulled 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set before [balance_latest $block $port]
        set tree   [balance_leaves $block $port]
        set leaves [dict get $tree leaves]
        set taken  [dict create]
        set moves  {}
        foreach sink [dict get [balance_walk $block $port] sinks] {
            set iterm [lindex $sink 0]
            set arrival [balance_arrival $iterm]
            if {$arrival eq "" || $arrival < $before - $window} continue
            if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} continue
            set old [$iterm getNet]
            set domain [net_domain $old]
            if {![dict exists $leaves $domain]} continue
            lassign [$iterm getAvgXY] found x0 y0
            set best ""
            set best_arrival 1e30
            dict for {net_name leaf} [dict get $leaves $domain] {
                lassign $leaf net median slew
                if {$net_name eq [$old getName] || $slew > $slew_limit} continue
                if {$median > $arrival - 15.0} continue
                if {[dict exists $taken $net_name] && [dict get $taken $net_name] >= 2} continue
                set box [$net getTermBBox]
                set dx [expr {max(0, [$box xMin] - $x0, $x0 - [$box xMax])}]
                set dy [expr {max(0, [$box yMin] - $y0, $y0 - [$box yMax])}]
                if {double($dx + $dy) / $dbu > $max_distance} continue
                if {$median < $best_arrival} {
                    set best $net
                    set best_arrival $median
                }
            }
            if {$best eq ""} continue
            dict incr taken [$best getName]
            lappend moves [list $iterm $old $best]
        }
        if {[llength $moves] == 0} break
        foreach move $moves {
            lassign $move iterm old new
            $iterm disconnect
            $iterm connect $new
        }
        estimate_parasitics -placement
        set after [balance_latest $block $port]
        puts [format "Clock late %s round %d: %d registers moved, latest %.1f to %.1f ps at SS" \
            $port $round [llength $moves] $before $after]
        if {$after > $before - 0.5} {
            foreach move $moves {
                lassign $move iterm old new
                $iterm disconnect
                $iterm connect $old
            }
            estimate_parasitics -placement
            puts "Clock late $port round $round undone"
            break
        }
        incr pulled [llength $moves]
    }
    return $pulled
}

# Take a buffer out: its loads join its input net
proc balance_remove {block name} {
    set inst   [$block findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {$iterm eq [$inst findITerm Y]} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc balance_clock {block port window rounds} {
    set removed 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set tree    [balance_walk $block $port]
        set sinks   [dict get $tree sinks]
        set buffers [dict get $tree buffers]
        set arrivals {}
        foreach sink $sinks { lappend arrivals [balance_arrival [lindex $sink 0]] }
        set timed [lsearch -all -inline -not -exact $arrivals ""]
        if {[llength $timed] == 0} {
            error "clock_balance.tcl: no register of $port is timed"
        }
        set earliest [tcl::mathfunc::min {*}$timed]
        set latest   [tcl::mathfunc::max {*}$timed]
        puts [format "Clock balance %s round %d: %d registers at %.1f to %.1f ps at SS, %d delay buffers" \
            $port $round [llength $timed] $earliest $latest [dict size $buffers]]

        # Candidates: every register below later than the window, none
        # earlier than the earliest register once the buffer is out
        set candidates {}
        dict for {name indices} $buffers {
            set inst [$block findInst $name]
            set gain [expr {[balance_arrival [$inst findITerm Y]] - [balance_arrival [$inst findITerm A]]}]
            set low 1e30
            set high -1e30
            foreach index $indices {
                set arrival [lindex $arrivals $index]
                if {$arrival eq ""} continue
                set low  [expr {min($low, $arrival)}]
                set high [expr {max($high, $arrival)}]
            }
            if {$high <= $earliest + $window} continue
            if {$low - $gain < $earliest} continue
            lappend candidates [list $name $low $high $gain]
        }
        if {[llength $candidates] == 0} break

        # Latest first; a buffer above or below one already taken waits
        # for the next round
        set taken {}
        set covered [dict create]
        foreach candidate [lsort -real -decreasing -index 2 $candidates] {
            set name [lindex $candidate 0]
            set clash 0
            foreach index [dict get $buffers $name] {
                if {[dict exists $covered $index]} { set clash 1; break }
            }
            if {$clash} continue
            foreach index [dict get $buffers $name] { dict set covered $index 1 }
            lappend taken $name
        }
        foreach name $taken { balance_remove $block $name }
        incr removed [llength $taken]
        puts [format "Clock balance %s round %d: %d delay buffers taken out" $port $round [llength $taken]]
        estimate_parasitics -placement
    }
    return $removed
}
