# ============================================================================
# clock_balance.tcl  Delay buffers of the tree that overshoot, taken out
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
