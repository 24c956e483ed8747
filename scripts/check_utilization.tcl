# ============================================================================
# check_utilization.tcl  Starting utilization and outline shape
# ============================================================================

set ratio_low    1.0
set ratio_high   1.3

# The core was sized at the RTL freeze of release 1.1 for its netlist at
# 53% (run F1) and stays fixed, so a smaller netlist starts below that
set settings [open flow/floorplan.mk]
set text [read $settings]
close $settings
if {![regexp -line {^export TMC_UTILIZATION\s*=\s*(\S+)} $text -> target]
    || ![regexp -line {^export TMC_CORE_SIZE\s*=\s*(\S+)\s+(\S+)} $text -> frozen_width frozen_height]} {
    puts "check_utilization: TMC_UTILIZATION or TMC_CORE_SIZE not found in flow/floorplan.mk"
    exit 1
}
set tolerance 0.01

set results build/flow/results
if {[info exists ::env(UTIL_ODB)]} {
    set path $::env(UTIL_ODB)
} elseif {[file exists $results/2_floorplan.odb]} {
    set path $results/2_floorplan.odb
} else {
    set path $results/3_place.odb
}
puts "check_utilization: $path"

read_db $path
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc item {name ok detail} {
    global failures
    puts [format "%-4s  %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

# ----------------------------------------------------------------------------
# Cell and SRAM area
# ----------------------------------------------------------------------------
# Taps, end caps, fill and decaps are physical only and not part of the
# scan netlist.
# Spare cells (flow/spares.tcl) count in the cells and are also given
# apart.
set cell_area 0.0
set sram_area 0.0
set spare_area 0.0
set cells 0
set srams 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr srams
    } elseif {[string match "CORE*" [$master getType]]
              && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
              && ![regexp {^(TAPCELL|FILLER|DECAP|FILLCELL)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $sram_area) / $core_area}]

puts [format "info  %-12s %d cells, %.1f um2" cells $cells $cell_area]
puts [format "info  %-12s %d cells, %.1f um2" spares $spares $spare_area]
puts [format "info  %-12s %d SRAMs, %.1f um2" srams $srams $sram_area]
puts [format "info  %-12s %.3f x %.3f um, %.1f um2" core \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
item core_size [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}] \
    [format "%.3f x %.3f um (frozen %.3f x %.3f um)" $core_width $core_height $frozen_width $frozen_height]
item utilization [expr {$utilization <= $target + $tolerance}] \
    [format "%.2f%% (at most %.0f%% within %.0f point, the frozen core's sizing)" [expr {100 * $utilization}] \
        [expr {100 * $target}] [expr {100 * $tolerance}]]
item sram_count [expr {$srams == 8}] "$srams of 8"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set ratio  [expr {$height / $width}]
item outline [expr {$ratio >= $ratio_low && $ratio <= $ratio_high}] \
    [format "%.3f x %.3f um, height/width %.3f (%.1f to %.1f)" $width $height $ratio $ratio_low $ratio_high]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "check_utilization: FAIL, $failures of 4"
    exit 1
}
puts "check_utilization: PASS"
exit 0
