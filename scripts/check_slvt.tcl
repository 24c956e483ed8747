# ============================================================================
# check_slvt.tcl  SLVT share of the standard cells
# ============================================================================

set limit 0.28

set results build/flow/results
if {![info exists ::env(SLVT_ODB)]} {
    foreach stage {6_final 5_route 4_cts 3_place} {
        if {[file exists $results/$stage.odb]} {
            set ::env(SLVT_ODB) $results/$stage.odb
            break
        }
    }
}
puts "check_slvt: $::env(SLVT_ODB)"
read_db $::env(SLVT_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count by threshold voltage
# ----------------------------------------------------------------------------
# Taps, fill and decaps carry no logic and are left out, as are the SRAMs.
set counts  {L 0 R 0 SL 0}
set areas   {L 0.0 R 0.0 SL 0.0}
set physical 0
set other    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|FILLCELL)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        lappend other $name
        continue
    }
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight]}]
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [llength $other]}]
set area_total [expr {[dict get $areas L] + [dict get $areas R] + [dict get $areas SL]}]
foreach vt {L R SL} {
    puts [format "info  %-4s %6d cells  %5.1f%% of cells  %5.1f%% of area" $vt [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / max($total, 1)}] \
        [expr {100.0 * [dict get $areas $vt] / max($area_total, 1.0)}]]
}
puts "info  $physical physical-only cells left out, [llength $other] of no known flavor [lsort -unique $other]"

set share [expr {double([dict get $counts SL]) / max($total, 1)}]
set ok [expr {$total > 0 && $share <= $limit}]
puts [format "%s  slvt %d of %d standard cells, %.1f%% (%.0f%%)" [expr {$ok ? "PASS" : "FAIL"}] \
    [dict get $counts SL] $total [expr {100 * $share}] [expr {100 * $limit}]]

if {!$ok} {
    puts "check_slvt: FAIL"
    exit 1
}
puts "check_slvt: PASS"
exit 0
