# ============================================================================
# floorplan.tcl  Outline from the scan netlist's area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Metal revision ties
# ----------------------------------------------------------------------------
# One cell of each pair drives nothing, and dead-logic removal, tie fanout
# repair and buffer removal follow this script, so both cells are held
# dont_touch from here on.
set revision_ties 0
foreach inst [$block getInsts] {
    if {[regexp {u_metal_bit_\d+[./]u_(high|low)$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}
puts "Floorplan: $revision_ties metal revision tie cells held dont_touch"

# ----------------------------------------------------------------------------
# Area of the scan netlist
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set sram_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set sram_width [expr {double([$master getWidth]) / $dbu}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the cells and SRAMs at the starting utilization. The die
# is the core plus a margin of four rows, at the planned height to width.
set utilization $::env(TMC_UTILIZATION)
set ratio       $::env(TMC_ASPECT_RATIO)
set margin      $::env(TMC_CORE_MARGIN)
set site_width  0.054
set row_height  0.270

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2.0 * $margin * (1.0 + $ratio)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set core_width [expr {$die_width - 2.0 * $margin}]

# The SRAM row needs four pairs with their channels, the gaps between the
# pairs' backs and a halo at each end.
set row_width [expr {8 * $sram_width + 4 * $::env(TMC_SRAM_CHANNEL) \
                     + 3 * $::env(TMC_SRAM_BACK_GAP) + 2 * $::env(TMC_SRAM_END_GAP)}]
if {$core_width < $row_width} {
    puts "Floorplan: core width [format %.2f $core_width] widened to the SRAM row, [format %.2f $row_width] um"
    set core_width $row_width
}
set core_height [expr {$core_area / $core_width}]

if {[info exists ::env(TMC_CORE_SIZE)] && $::env(TMC_CORE_SIZE) ne ""} {
    lassign $::env(TMC_CORE_SIZE) core_width core_height
    puts "Floorplan: core size fixed at $core_width x $core_height um"
}

set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set report [open $::env(REPORTS_DIR)/floorplan_outline.rpt w]
foreach {label value} [list \
        "standard cells (um2)" [format %.1f $cell_area] \
        "SRAMs (um2)"          [format %.1f $macro_area] \
        "utilization target"   $utilization \
        "core (um)"            [format "%.3f x %.3f" $core_width $core_height] \
        "die (um)"             [format "%.3f x %.3f" $die_width $die_height] \
        "height / width"       [format %.3f [expr {$die_height / $die_width}]] \
        "utilization"          [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
    puts $report [format "%-22s %s" $label $value]
    puts [format "Floorplan: %-22s %s" $label $value]
}
close $report
