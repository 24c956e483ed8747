# ============================================================================
# check_spares.tcl  Spare clusters and revision ties as placed
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set reach_um  [expr {[info exists ::env(SPARES_REACH)] ? $::env(SPARES_REACH) : 30.0}]
set share_min 0.01
set fanout_max 32

# Settings of flow/floorplan.mk, continuation lines joined
set file [open flow/floorplan.mk]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach name {TMC_SPARE_GRID TMC_SPARE_KINDS TMC_SPARE_TIE TMC_REVISION_PAIRS} {
    if {![regexp -line "^export $name\\s*=\\s*(.+?)\\s*\$" $text -> value]} {
        puts "check_spares: $name not found in flow/floorplan.mk"
        exit 1
    }
    set setting($name) $value
}
if {[info exists ::env(TMC_REVISION_PAIRS)]} {
    set setting(TMC_REVISION_PAIRS) $::env(TMC_REVISION_PAIRS)
}
lassign $setting(TMC_SPARE_GRID) columns rows

set results build/flow/results
if {[info exists ::env(SPARES_ODB)]} {
    set path $::env(SPARES_ODB)
} else {
    set path ""
    foreach stem {6_final 5_route 5_1_grt 4_cts 3_place} {
        if {[file exists $results/$stem.odb]} {
            set path $results/$stem.odb
            break
        }
    }
}
set list_path [expr {[info exists ::env(SPARES_LIST)] ? $::env(SPARES_LIST) \
                         : "$results/2_5_floorplan_spares.txt"}]
foreach needed [list $path $list_path] {
    if {$needed eq "" || ![file exists $needed]} {
        puts "check_spares: no database or no placement list ('$needed')"
        exit 1
    }
}
puts "check_spares: $path against $list_path"

read_db $path
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
set items 0
proc item {name ok detail} {
    global failures items
    puts [format "%-4s  %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
    incr items
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Clusters, kinds and counts
# ----------------------------------------------------------------------------
set spares [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { dict set spares [$inst getName] $inst }
}

set wrong {}
set clusters 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set prefix "spare_c${column}_r${row}"
        set complete 1
        foreach {kind master count} [concat $setting(TMC_SPARE_KINDS) tie $setting(TMC_SPARE_TIE) 2] {
            for {set n 0} {$n < $count} {incr n} {
                set name "${prefix}_${kind}_$n"
                if {![dict exists $spares $name]} {
                    lappend wrong "$name missing"
                    set complete 0
                } elseif {[[[dict get $spares $name] getMaster] getName] ne $master} {
                    lappend wrong "$name is [[[dict get $spares $name] getMaster] getName]"
                    set complete 0
                }
            }
        }
        incr clusters $complete
    }
}
set gates_per_cluster 0
foreach {kind master count} $setting(TMC_SPARE_KINDS) { incr gates_per_cluster $count }
set per_cluster [expr {$gates_per_cluster + 2}]
set planned [expr {$columns * $rows}]
item clusters [expr {$clusters == $planned && [dict size $spares] == $planned * $per_cluster}] \
    "$clusters of $planned complete, [dict size $spares] spare cells ($per_cluster a cluster) [lrange $wrong 0 2]"

# ----------------------------------------------------------------------------
# Master, place, orientation and protection against the spare stage
# ----------------------------------------------------------------------------
set file [open $list_path]
set listed 0
set revision 0
set changed {}
foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 5} {
        puts "check_spares: unreadable line '$line' in $list_path"
        exit 1
    }
    lassign $line name master x y orient
    incr listed
    if {![string match spare_* $name]} { incr revision }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend changed "$name removed"
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [list $master $x $y $orient]} {
        lappend changed "$name $now, was $master $x $y $orient"
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend changed "$name [$inst getPlacementStatus]"
    } elseif {![$inst isDoNotTouch]} {
        lappend changed "$name not dont_touch"
    }
}
close $file
set expected_revision [expr {2 * $setting(TMC_REVISION_PAIRS)}]
item unchanged [expr {[llength $changed] == 0 && $listed - $revision == [dict size $spares]
                      && $revision == $expected_revision}] \
    "$listed listed ($revision revision ties of $expected_revision), [llength $changed] changed [lrange $changed 0 2]"

# ----------------------------------------------------------------------------
# Tie connections and outputs
# ----------------------------------------------------------------------------
set bad_inputs {}
set loaded {}
set clock_pins {}
set worst_fanout 0
dict for {name inst} $spares {
    regexp {^(spare_c\d+_r\d+)_} $name -> prefix
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net eq "NULL"} continue
            set loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {$other ne $iterm} { incr loads }
            }
            if {[string match ${prefix}_tie_* $name]} {
                if {![string match ${prefix}_lo_* [$net getName]] || ![$net isDoNotTouch]} {
                    lappend bad_inputs "$name drives [$net getName]"
                }
                set worst_fanout [expr {max($worst_fanout, $loads)}]
            } elseif {$loads} {
                lappend loaded "$name/[$mterm getName]"
            }
        } elseif {[$mterm getSigType] eq "CLOCK"} {
            lappend clock_pins $iterm
        } elseif {$net eq "NULL" || ![string match ${prefix}_lo_* [$net getName]]} {
            lappend bad_inputs "$name/[$mterm getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
    }
}
# Every tie net is driven by its own cluster's tie and loads nothing else
foreach net [$block getNets] {
    if {![regexp {^(spare_c\d+_r\d+)_lo_} [$net getName] -> prefix]} continue
    if {[llength [$net getBTerms]]} { lappend bad_inputs "[$net getName] reaches a port" }
    foreach iterm [$net getITerms] {
        if {![string match ${prefix}_* [[$iterm getInst] getName]]} {
            lappend bad_inputs "[$net getName] reaches [[$iterm getInst] getName]"
        }
    }
}
item tie_inputs [expr {[llength $bad_inputs] == 0 && $worst_fanout < $fanout_max}] \
    "[llength $bad_inputs] inputs off their cluster's tie net, at most $worst_fanout loads a tie (under $fanout_max) [lrange $bad_inputs 0 2]"
item open_outputs [expr {[llength $loaded] == 0}] "[llength $loaded] spare outputs with a load [lrange $loaded 0 2]"

# ----------------------------------------------------------------------------
# Spare flip-flop clocks
# ----------------------------------------------------------------------------
# Port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
set unclocked {}
foreach iterm $clock_pins {
    if {[clock_root $iterm] ne "clk_core"} {
        lappend unclocked [[$iterm getInst] getName]
    }
}
item spare_clock [expr {[llength $clock_pins] > 0 && [llength $unclocked] == 0}] \
    "[expr {[llength $clock_pins] - [llength $unclocked]}] of [llength $clock_pins] spare flip-flops clocked from clk_core [lrange $unclocked 0 2]"

# ----------------------------------------------------------------------------
# Reach of the spare flip-flops
# ----------------------------------------------------------------------------
set spare_flops {}
foreach iterm $clock_pins { lappend spare_flops [centre [$iterm getInst]] }
set worst 0.0
set worst_name ""
set registers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master] || [string match spare_* [$inst getName]]} continue
    incr registers
    lassign [centre $inst] x y
    set nearest 1e30
    foreach flop $spare_flops {
        lassign $flop fx fy
        set nearest [expr {min($nearest, abs($x - $fx) + abs($y - $fy))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [$inst getName]
    }
}
set worst_um [expr {$worst / $dbu}]
item reach [expr {$registers > 0 && $worst_um <= $reach_um}] \
    [format "%d registers, worst %.2f um (at most %.1f) from a spare flip-flop at %s" \
        $registers $worst_um $reach_um $worst_name]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# dont_touch keeps global_connect off a cell, so a cell flagged before it
# ran has floating rails.
set floating {}
set supply_pins 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] && ![regexp {u_metal_bit_\d+[./]u_(high|low)$} $name]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        incr supply_pins
        if {[$iterm getNet] eq "NULL"} { lappend floating "$name/[[$iterm getMTerm] getName]" }
    }
}
item supplies [expr {$supply_pins > 0 && [llength $floating] == 0}] \
    "[llength $floating] of $supply_pins supply pins of spares and revision ties on no net [lrange $floating 0 2]"

# ----------------------------------------------------------------------------
# Share of the placed standard cells
# ----------------------------------------------------------------------------
# Fill, taps, end caps and decaps are left out of the count. Spare gates
# exclude the ties.
set cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
        [string match ENDCAP* [$master getType]] ||
        [regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} [$master getName]]} continue
    incr cells
}
set gates [expr {[dict size $spares] - 2 * $planned}]
dict for {name inst} $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set share [expr {$cells ? double($gates) / $cells : 0.0}]
item share [expr {$share >= $share_min}] \
    [format "%d spare gates of %d placed standard cells, %.2f%% (at least %.0f%%); %d cells and %.1f um2 with ties" \
        $gates $cells [expr {100 * $share}] [expr {100 * $share_min}] [dict size $spares] $spare_area]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "check_spares: FAIL, $failures of $items"
    exit 1
}
puts "check_spares: PASS"
exit 0
