# ============================================================================
# scan_shift_prep.tcl  Scan netlist and chain table for the shift test
# ============================================================================

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set work  $::env(SCAN_WORK)

# ----------------------------------------------------------------------------
# Chain order as stitched
# ----------------------------------------------------------------------------
set listed {}
set file [open $::env(SCAN_CHAINS)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(\d+)\s} $line -> index]} { dict incr listed $index }
}
close $file

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# Scan loads of a net as {load inversions}, seen through buffers and
# inverters. A load is the scan input of a flip-flop or a scan output port.
proc scan_loads {net} {
    set loads {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { lappend loads [list $bterm $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] $parity]
            } elseif {[regexp {^INV} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {$parity + 1}]]
            } elseif {[string match "SDFH*" $master] && $pin eq "SI"} {
                lappend loads [list $inst $parity]
            } elseif {[string match "*_scan_mux" [$inst getName]] && $pin eq "B1"} {
                lappend loads [list $inst $parity]
            }
        }
    }
    return $loads
}

# The flip-flop behind a scan mux takes the mux output on D
proc muxed_flop {mux} {
    foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { return [$iterm getInst] }
    }
    return ""
}

set table [open $work/chains.txt w]
set problems 0
for {set i 0} {$i < 16} {incr i} {
    set expected [expr {[dict exists $listed $i] ? [dict get $listed $i] : 0}]
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set length 0
    set inversions 0
    set problem ""
    while {1} {
        if {$net eq "NULL"} { set problem "open after $length cells"; break }
        set loads [scan_loads $net]
        if {[llength $loads] != 1} { set problem "[llength $loads] scan loads after $length cells"; break }
        lassign [lindex $loads 0] load parity
        incr inversions $parity
        if {[string match "*dbBTerm*" $load]} {
            if {[$load getName] ne "scan_out\[$i\]"} { set problem "reaches [$load getName]" }
            break
        }
        if {[string match "*_scan_mux" [$load getName]]} {
            set load [muxed_flop $load]
            if {$load eq ""} { set problem "scan mux without flip-flop"; break }
        }
        incr length
        incr inversions
        if {$length > 100000} { set problem "loop"; break }
        set net [[$load findITerm QN] getNet]
    }
    if {$problem eq "" && $length != $expected} {
        set problem "traced $length cells, stitched $expected"
    }
    if {$problem ne ""} {
        puts [format "trace chain %2d  %s" $i $problem]
        incr problems
        # The simulation still runs on the stitched length
        set inversions $expected
    }
    puts $table "$i $expected $inversions"
}
close $table

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP|FILLCELL)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $work/netlist.v

set masters [open $work/masters.txt w]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {$master ni $physical} { puts $masters $master }
}
close $masters

puts "trace: $problems chains with problems"
exit [expr {$problems ? 3 : 0}]
