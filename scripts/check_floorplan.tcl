# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

set failures 0
proc check {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
proc read_settings {path} {
    global settings
    set root [file dirname [file dirname [file normalize $path]]]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*include\s+(\S+)} $line -> included]} {
            read_settings [string map [list {$(TMC_ROOT)} $root] $included]
        } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            set settings($name) $value
        }
    }
    close $file
}
read_settings $::env(CHECK_CONFIG)

# The starting utilization is read from the floorplan beside the placement
set placed_path $::env(CHECK_ODB)
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
    set floorplan_path $::env(CHECK_FLOORPLAN_ODB)
} else {
    set floorplan_path [file join [file dirname $placed_path] 2_floorplan.odb]
}

read_db $placed_path
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_height / $die_width}]
check outline [expr {$ratio >= 1.0 && $ratio <= 1.3}] \
    [format "%.3f x %.3f um, height/width %.3f (1.0 to 1.3)" $die_width $die_height $ratio]

proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match "*WELLTAP*" [$master getType]] || [string match "*SPACER*" [$master getType]]
            || [string match "ENDCAP*" [$master getType]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {$area / (double([$core dx]) * [$core dy])}]
}

# The core was sized at the RTL freeze of release 1.1 for its netlist at
# TMC_UTILIZATION (run F1) and stays fixed, so that later releases drop
# into the same place. A smaller netlist then starts below that figure.
lassign $settings(TMC_CORE_SIZE) frozen_width frozen_height
check core_size [expr {abs([um [$core dx]] - $frozen_width) < 0.001 && abs([um [$core dy]] - $frozen_height) < 0.001}] \
    [format "%.3f x %.3f um (frozen %.3f x %.3f um)" [um [$core dx]] [um [$core dy]] $frozen_width $frozen_height]

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set start [utilization [[$floorplan_db getChip] getBlock]]
set target $settings(TMC_UTILIZATION)
check utilization [expr {$start <= $target + 0.005}] \
    [format "%.1f%% at the floorplan without taps (at most %.1f%%, the frozen core's sizing), %.1f%% placed" \
        [expr {100 * $start}] [expr {100 * $target}] [expr {100 * [utilization $block]}]]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
set pairs {
    {luma_fwd_top luma_fwd_bot}
    {chroma_fwd   chroma_bwd}
    {luma_bwd_top luma_bwd_bot}
    {resid_0      resid_1}
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_sram_(\w+)[./]u_macro$} [$inst getName] -> role]} {
        dict set srams $role $inst
    }
}
check sram_count [expr {[dict size $srams] == 8}] "[dict size $srams] of 8 found"

lassign $settings(TMC_SRAM_ROW_Y) row_bottom row_top
set channel $settings(TMC_SRAM_CHANNEL)
set previous_east -1e9
set pair_index 0
foreach pair $pairs {
    lassign $pair west east
    if {![dict exists $srams $west] || ![dict exists $srams $east]} {
        check "pair_$pair_index" 0 "$west or $east missing"
        continue
    }
    set west_box [[dict get $srams $west] getBBox]
    set east_box [[dict get $srams $east] getBBox]
    set west_orient [[dict get $srams $west] getOrient]
    set east_orient [[dict get $srams $east] getOrient]
    check "orient_$west" [expr {$west_orient eq "R180"}] "$west_orient (R180)"
    check "orient_$east" [expr {$east_orient eq "MX"}] "$east_orient (MX)"

    set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    check "channel_$pair_index" [expr {abs($gap - $channel) < 0.1}] \
        [format "%s to %s %.2f um (%.1f)" $west $east $gap $channel]
    check "order_$pair_index" [expr {[um [$west_box xMin]] > $previous_east}] \
        [format "pair starts at x %.2f um" [um [$west_box xMin]]]
    set previous_east [um [$east_box xMax]]
    incr pair_index
}
dict for {role inst} $srams {
    set box [$inst getBBox]
    set inside [expr {[um [$box yMin]] >= $row_bottom && [um [$box yMax]] <= $row_top
                      && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
    check "region_$role" [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
        [format "y %.2f to %.2f in %s to %s, %s" [um [$box yMin]] [um [$box yMax]] \
            $row_bottom $row_top [$inst getPlacementStatus]]
}

set overlaps 0
set roles [dict keys $srams]
for {set i 0} {$i < [llength $roles]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $roles]} {incr j} {
        set a [[dict get $srams [lindex $roles $i]] getBBox]
        set b [[dict get $srams [lindex $roles $j]] getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] &&
            [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} { incr overlaps }
    }
}
check sram_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check supply_connect [expr {[llength $floating] == 0}] \
    "[llength $floating] supply pins off VDD and VSS [lrange $floating 0 2]"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo_x [expr {round($settings(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($settings(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict for {role sram} $srams {
        set keep [$sram getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            lappend intruders "[$inst getName] at $role"
        }
    }
}
check keep_out [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $settings(MACRO_ROWS_HALO_X) x $settings(MACRO_ROWS_HALO_Y) um of an SRAM [lrange $intruders 0 2]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Edge, layer and centre of a port's first pin
proc pin_place {bterm} {
    global die
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} { return {none {} 0 0} }
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        set edge inside
    }
    return [list $edge $layer $x $y]
}

set sides {
    ref_in_*   west
    ref_out_*  east
    cmd_*      north
    req_*      north
    res_*      north
    pix_*      north
    apb_*      south
    scan_*     south
    inst_id*   south
    rst_*      south
    clk_*      south
}
set wrong {}
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $bterm] edge layer x y
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    if {$edge ne $expected} { lappend wrong "$name:$edge" }
    incr placed
}
check pin_sides [expr {[llength $wrong] == 0}] "$placed ports, [llength $wrong] off their edge [lrange $wrong 0 3]"

# North order: every cmd pin west of every req pin, and so on
set spans {}
foreach group {cmd req res pix} {
    set low 1e12
    set high -1e12
    foreach bterm [$block getBTerms] {
        if {![string match "${group}_*" [$bterm getName]]} continue
        lassign [pin_place $bterm] edge layer x y
        set low  [expr {min($low, $x)}]
        set high [expr {max($high, $x)}]
    }
    lappend spans $low $high
}
set ordered 1
for {set i 1} {$i < 4} {incr i} {
    if {[lindex $spans [expr {2 * $i}]] <= [lindex $spans [expr {2 * $i - 1}]]} { set ordered 0 }
}
check north_order $ordered "cmd, req, res, pix from west to east"

# Core clock at the south-west corner
lassign [pin_place [$block findBTerm clk_core]] edge layer x y
set corner 1
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $bterm] other_edge other_layer other_x other_y
    if {$other_edge eq "south" && $other_x < $x} { set corner 0 }
}
check clk_core_corner [expr {$edge eq "south" && $corner && [um $x] < 2.0}] \
    [format "%s edge at x %.3f um" $edge [um $x]]

# Reference return: bit k of ref_in and ref_out at one y and one layer
set bits [list valid]
for {set i 0} {$i < 8} {incr i} { lappend bits "tag\[$i\]" }
for {set i 0} {$i < 256} {incr i} { lappend bits "data\[$i\]" }
set mismatched {}
set outside {}
set layers_wrong {}
set k 0
foreach bit $bits {
    lassign [pin_place [$block findBTerm ref_in_$bit]]  in_edge  in_layer  in_x  in_y
    lassign [pin_place [$block findBTerm ref_out_$bit]] out_edge out_layer out_x out_y
    if {$in_y != $out_y || $in_layer ne $out_layer} { lappend mismatched $bit }
    if {[um $in_y] < 2.0 || [um $in_y] > 21.0} { lappend outside $bit }
    if {$in_layer ne [expr {$k % 2 ? "M6" : "M4"}]} { lappend layers_wrong $bit }
    incr k
}
check return_y [expr {[llength $mismatched] == 0}] "[llength $bits] bits, [llength $mismatched] differ in y or layer [lrange $mismatched 0 3]"
check return_band [expr {[llength $outside] == 0}] "[llength $outside] bits outside y 2 to 21 um"
check return_layers [expr {[llength $layers_wrong] == 0}] "[llength $layers_wrong] bits off the M4/M6 alternation"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set layer_settings [expr {$settings(MIN_ROUTING_LAYER) eq "M2" && $settings(MAX_ROUTING_LAYER) eq "M7"}]
check routing_layers $layer_settings "signals $settings(MIN_ROUTING_LAYER) to $settings(MAX_ROUTING_LAYER) (M2 to M7)"

set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] in {M8 M9 Pad}} { incr high_shapes }
        }
    }
}
set high_pins 0
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9 Pad}} { incr high_pins }
            if {[$bterm getSigType] in {POWER GROUND}} { dict set supply_pins $layer 1 }
        }
    }
}
check top_layers [expr {$high_shapes == 0 && $high_pins == 0}] \
    "$high_shapes grid shapes and $high_pins pins on M8 or M9"
check supply_pins [expr {[dict keys $supply_pins] eq "M7"}] "supply pins on [dict keys $supply_pins] (M7)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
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

# Scan cells, keyed by the pin that takes the scan input. Spare
# flip-flops stay off the chains.
set scan_cells {}
set plain {}
set unmuxed {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master]} {
        dict set scan_cells [$inst findITerm SI] $inst
    } elseif {[string match "DFFASRHQN*" $master]} {
        set mux [$block findInst "[$inst getName]_scan_mux"]
        if {$mux ne "NULL"} {
            dict set scan_cells [$mux findITerm B1] $inst
        } else {
            set clear [signal_source [[$inst findITerm RESETN] getNet]]
            if {![string match "*dbBTerm*" $clear]} { lappend unmuxed [$inst getName] }
        }
    } elseif {[string match "DFF*" $master]} {
        lappend plain [$inst getName]
    }
}
check scan_cells [expr {[llength $plain] == 0 && [llength $unmuxed] == 0}] \
    "[dict size $scan_cells] scan cells, [llength $plain] plain and [llength $unmuxed] unmuxed flip-flops outside scan"

# Follow each chain from scan_in to scan_out
proc first_stage {inst} {
    # the synchronizers' own first-stage register, whose D has a reset gate
    if {[string match "*.stage_first*" [$inst getName]]} { return 1 }
    set source [signal_source [[$inst findITerm D] getNet]]
    if {$source eq "" || [string match "*dbBTerm*" $source]} { return 0 }
    set driver [$source getInst]
    if {![string match "*DFF*" [[$driver getMaster] getName]] &&
        ![string match "SDFH*" [[$driver getMaster] getName]]} { return 0 }
    return [expr {[clock_root [$driver findITerm CLK]] ne [clock_root [$inst findITerm CLK]]}]
}

# Loads of a net, seen through buffers that repair may have added
proc loads_through_buffers {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

set visited {}
set chains_ok 0
for {set i 0} {$i < 16} {incr i} {
    set expected [expr {$i == 15 ? "clk_apb" : "clk_core"}]
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set length 0
    set problem ""
    set last ""
    while {$problem eq ""} {
        if {$net eq "NULL"} { set problem "open after $length cells"; break }
        set next {}
        set reached_out 0
        foreach load [loads_through_buffers $net] {
            if {[string match "*dbBTerm*" $load]} {
                if {[$load getName] eq "scan_out\[$i\]"} { set reached_out 1 }
            } elseif {[dict exists $scan_cells $load]} {
                lappend next [dict get $scan_cells $load]
            }
        }
        if {$reached_out && [llength $next] == 0} break
        if {[llength $next] != 1} { set problem "[llength $next] scan loads after $length cells"; break }
        set inst [lindex $next 0]
        if {[dict exists $visited [$inst getName]]} { set problem "loop at [$inst getName]"; break }
        dict set visited [$inst getName] $i
        set clock [clock_root [$inst findITerm CLK]]
        if {$clock ne $expected} { set problem "[$inst getName] on $clock"; break }
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$problem eq "" && $last ne "" && [first_stage $last]} {
        set problem "ends on synchronizer first stage [$last getName]"
    }
    if {$problem eq "" && $length > 0} { incr chains_ok }
    check "chain_$i" [expr {$problem eq "" && $length > 0}] "$length cells on $expected $problem"
}
check chain_count [expr {$chains_ok == 16}] "$chains_ok of 16 chains stitched"
check chain_cover [expr {[dict size $visited] == [dict size $scan_cells]}] \
    "[dict size $visited] of [dict size $scan_cells] scan cells on a chain"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
