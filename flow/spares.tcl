# ============================================================================
# spares.tcl  Spare cell clusters and metal revision tie pairs
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_4_floorplan_pdn.odb 2_1_floorplan.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Free space on the rows
# ----------------------------------------------------------------------------
# Rows are indexed from the bottom of the core. Each keeps its segments
# (the SRAM halos cut rows in pieces) and the spans that fixed cells and
# blockages take.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_count  [expr {[$core dy] / $row_height}]
set grid_x     [lindex [[lindex [$block getRows] 0] getOrigin] 0]

array set segments {}
array set orients  {}
array set taken    {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set k [expr {($y - [$core yMin]) / $row_height}]
    lappend segments($k) [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
    set orients($k) [$row getOrient]
}

proc take {x_low y_low x_high y_high} {
    global core row_height row_count taken
    set first [expr {max(0, ($y_low - [$core yMin]) / $row_height)}]
    set last  [expr {min($row_count - 1, ($y_high - 1 - [$core yMin]) / $row_height)}]
    for {set k $first} {$k <= $last} {incr k} {
        lappend taken($k) [list $x_low $x_high]
    }
}

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        take [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
             [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    } else {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free spans of one row, in dbu
proc free_spans {k} {
    global segments taken
    if {![info exists segments($k)]} { return {} }
    set spans [lsort -integer -index 0 $segments($k)]
    if {[info exists taken($k)]} {
        foreach cut $taken($k) {
            lassign $cut cut_low cut_high
            set next {}
            foreach span $spans {
                lassign $span low high
                if {$cut_high <= $low || $cut_low >= $high} {
                    lappend next $span
                    continue
                }
                if {$cut_low > $low}   { lappend next [list $low $cut_low] }
                if {$cut_high < $high} { lappend next [list $cut_high $high] }
            }
            set spans $next
        }
    }
    return $spans
}

# Spans free on every row from k to k + count - 1
proc common_spans {k count} {
    set spans [free_spans $k]
    for {set i 1} {$i < $count} {incr i} {
        set next {}
        foreach a $spans {
            foreach b [free_spans [expr {$k + $i}]] {
                set low  [expr {max([lindex $a 0], [lindex $b 0])}]
                set high [expr {min([lindex $a 1], [lindex $b 1])}]
                if {$high > $low} { lappend next [list $low $high] }
            }
        }
        set spans $next
    }
    return $spans
}

# ----------------------------------------------------------------------------
# Legal place of a group of cells
# ----------------------------------------------------------------------------
# Cells spread over count rows, widest first into the row with the least
# width so far
proc split_rows {cells count} {
    set loads [lrepeat $count 0]
    set lines [lrepeat $count {}]
    foreach inst [lsort -command {apply {{a b} {
            expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
        set r [lsearch -exact $loads [tcl::mathfunc::min {*}$loads]]
        lset loads $r [expr {[lindex $loads $r] + [[$inst getMaster] getWidth]}]
        lset lines $r [concat [lindex $lines $r] [list $inst]]
    }
    return $lines
}

# Each line of cells takes one of adjacent rows, packed from one x. The
# group goes where the centre of that block lies nearest (Manhattan) to the
# target, on free sites of every row it takes. Each cell takes its row's
# orientation and is held FIRM. Returns the distance in dbu.
proc place_group {lines target_x target_y} {
    global core row_height row_count site_width grid_x orients taken
    set count [llength $lines]
    set width 0
    foreach line $lines {
        set sum 0
        foreach inst $line { incr sum [[$inst getMaster] getWidth] }
        set width [expr {max($width, $sum)}]
    }

    set best ""
    set best_cost 1e30
    for {set k 0} {$k <= $row_count - $count} {incr k} {
        set centre_y [expr {[$core yMin] + $k * $row_height + $count * $row_height / 2.0}]
        set cost_y [expr {abs($centre_y - $target_y)}]
        if {$cost_y >= $best_cost} continue
        foreach span [common_spans $k $count] {
            lassign $span low high
            set low  [expr {$grid_x + int(ceil(double($low - $grid_x) / $site_width)) * $site_width}]
            set high [expr {$grid_x + int(floor(double($high - $grid_x) / $site_width)) * $site_width}]
            if {$high - $low < $width} continue
            set x [expr {$grid_x + round(($target_x - $width / 2.0 - $grid_x) / $site_width) * $site_width}]
            set x [expr {min(max($x, $low), $high - $width)}]
            set cost [expr {$cost_y + abs($x + $width / 2.0 - $target_x)}]
            if {$cost < $best_cost} {
                set best [list $k $x]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "spares.tcl: no free place for [llength [concat {*}$lines]] cells near $target_x $target_y"
    }

    lassign $best k x0
    for {set r 0} {$r < $count} {incr r} {
        set row [expr {$k + $r}]
        set y [expr {[$core yMin] + $row * $row_height}]
        set x $x0
        foreach inst [lindex $lines $r] {
            $inst setOrient $orients($row)
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
        }
        lappend taken($row) [list $x0 $x]
    }
    return $best_cost
}

# ----------------------------------------------------------------------------
# Metal revision tie pairs
# ----------------------------------------------------------------------------
# Each pair sits side by side on one row and the four pairs on adjacent
# rows, next to the register file, so that moving a bit's net from one
# cell to the other is a metal-only change of a few um. The register file
# follows the APB pins at the west end of the south edge.
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_metal_bit_(\d+)[./]u_(high|low)$} [$inst getName] -> bit side]} {
        dict set pairs $bit $side $inst
    }
}
set expected $::env(TMC_REVISION_PAIRS)
set complete 0
dict for {bit pair} $pairs {
    if {[dict size $pair] == 2} { incr complete }
}
if {[dict size $pairs] != $expected || $complete != $expected} {
    error "spares.tcl: [dict size $pairs] metal revision bits, $complete with both tie cells, $expected expected"
}

set apb_x {}
foreach bterm [$block getBTerms] {
    if {![string match apb_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend apb_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
}
set revision_x [expr {[tcl::mathfunc::min {*}$apb_x] + $::env(TMC_REVISION_TIE_OFFSET) * $dbu}]
set revision_y [expr {[$core yMin] + $::env(TMC_REVISION_TIE_OFFSET) * $dbu}]

set revision_cells {}
foreach bit [lsort -integer [dict keys $pairs]] {
    set high [dict get $pairs $bit high]
    set low  [dict get $pairs $bit low]
    foreach inst [list $high $low] {
        if {![regexp {^TIE(HI|LO)x1_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
            error "spares.tcl: [$inst getName] is a [[$inst getMaster] getName]"
        }
        lappend revision_cells $inst
    }
}
if {[llength $revision_cells]} {
    set distance [place_group [lmap {high low} $revision_cells {list $high $low}] $revision_x $revision_y]
    puts [format "Spares: %d metal revision tie pairs placed %.2f um from their target" \
        [dict size $pairs] [expr {$distance / $dbu}]]
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
lassign $::env(TMC_SPARE_GRID) columns rows
set kinds $::env(TMC_SPARE_KINDS)
set tie_master [$db findMaster $::env(TMC_SPARE_TIE)]
set clock_net  [[$block findBTerm clk_core] getNet]
foreach {kind master count} $kinds {
    if {[$db findMaster $master] eq "NULL"} { error "spares.tcl: no master $master" }
}

# The flip-flops' D, SE and SI and the single-input gates take tie 0, the
# other gates tie 1. The 43 logic inputs of a cluster on one tie would pass
# the fanout bound of 32 that repair keeps.
set first_tie {dff inv buf}

set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set list_file [open $::env(RESULTS_DIR)/2_5_floorplan_spares.txt w]
set worst 0.0
set placed 0
set nets {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set prefix "spare_c${column}_r${row}"
        set ties {}
        for {set n 0} {$n < 2} {incr n} {
            set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$n"]
            set net [odb::dbNet_create $block "${prefix}_lo_$n"]
            $net setSigType SIGNAL
            [$tie findITerm L] connect $net
            lappend ties $tie
            lappend nets $net
        }
        set cells $ties
        foreach {kind master count} $kinds {
            set net [lindex $nets end-[expr {$kind in $first_tie ? 1 : 0}]]
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${kind}_$n"]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $net
                    }
                }
                lappend cells $inst
            }
        }
        set target_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set target_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
        set moved [place_group [split_rows $cells $::env(TMC_SPARE_ROWS)] $target_x $target_y]
        set worst [expr {max($worst, $moved)}]
        if {$moved > $pitch_y / 4} {
            puts [format "Spares: %s placed %.2f um from its grid centre" $prefix [expr {$moved / $dbu}]]
        }
        incr placed [llength $cells]
    }
}

# ----------------------------------------------------------------------------
# Supplies, protection and the placement list
# ----------------------------------------------------------------------------
# Supply pins join the rails before dont_touch, which forbids new
# connections. The revision ties have been dont_touch since the
# floorplan, so their flag is lifted for this.
foreach inst $revision_cells { $inst setDoNotTouch 0 }
global_connect
foreach inst $revision_cells { $inst setDoNotTouch 1 }
foreach net $nets { $net setDoNotTouch 1 }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] && [lsearch -exact $revision_cells $inst] < 0} continue
    if {[string match spare_* $name]} { $inst setDoNotTouch 1 }
    lassign [$inst getLocation] x y
    puts $list_file "$name [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
close $list_file
puts [format "Spares: %d cells in %d clusters, worst %.2f um from a grid centre" \
    $placed [expr {$columns * $rows}] [expr {$worst / $dbu}]]

write_db $::env(RESULTS_DIR)/2_5_floorplan_spares.odb
