# ============================================================================
# return_nets.tcl  The return paths and the shortest tree of their nets
# ============================================================================
# Read by scripts/report_return_wires.tcl.

# ----------------------------------------------------------------------------
# Return paths
# ----------------------------------------------------------------------------
proc return_ports {} {
    set bits valid
    for {set i 0} {$i < 8} {incr i} { lappend bits "tag\[$i\]" }
    for {set i 0} {$i < 256} {incr i} { lappend bits "data\[$i\]" }
    return $bits
}

proc is_repeater {master} {
    if {[$master isSequential] || [$master isBlock]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
            SIGNAL {
                switch [$mterm getIoType] {
                    INPUT  { incr inputs }
                    OUTPUT { incr outputs }
                }
            }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Each bit as {bit register {input nets} {output nets}}. The input side
# follows the port through repeaters to the one register data pin it
# reaches; the output side goes back from the out port through repeaters
# to the register that drives it, which must be the same one.
proc return_paths {block} {
    set paths {}
    foreach bit [return_ports] {
        set in_port  [$block findBTerm "ref_in_$bit"]
        set out_port [$block findBTerm "ref_out_$bit"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            error "return_nets: no port ref_in_$bit or ref_out_$bit"
        }

        set net [$in_port getNet]
        set input_nets {}
        set register NULL
        while {$net ne "NULL" && $register eq "NULL" && [llength $input_nets] < 16} {
            lappend input_nets $net
            set next NULL
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                    set register $inst
                } elseif {[is_repeater $master] && $next eq "NULL"} {
                    set next [output_net $inst]
                }
            }
            set net $next
        }
        if {$register eq "NULL"} {
            error "return_nets: ref_in_$bit reaches no register through repeaters"
        }

        set net [$out_port getNet]
        set output_nets {}
        set driver NULL
        while {$net ne "NULL" && $driver eq "NULL" && [llength $output_nets] < 16} {
            set output_nets [linsert $output_nets 0 $net]
            set next NULL
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    set driver $inst
                } elseif {[is_repeater $master]} {
                    set next [input_net $inst]
                }
            }
            set net $next
        }
        if {$driver ne $register} {
            error "return_nets: ref_out_$bit is not driven from [$register getName]"
        }
        lappend paths [list $bit $register $input_nets $output_nets]
    }
    return $paths
}

# ----------------------------------------------------------------------------
# Pin positions and the single-trunk length
# ----------------------------------------------------------------------------
proc net_pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A trunk along one axis at the pins' median and a branch from it to every
# pin: the Manhattan distance for two pins, the half-perimeter for three
proc trunk_length {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set lengths {}
    foreach {along across} [list $xs $ys $ys $xs] {
        set spine [median $across]
        set length [expr {[tcl::mathfunc::max {*}$along] - [tcl::mathfunc::min {*}$along]}]
        foreach value $across {
            set length [expr {$length + abs($value - $spine)}]
        }
        lappend lengths $length
    }
    return [tcl::mathfunc::min {*}$lengths]
}
