# ============================================================================
# macros.tcl  SRAM row placement by query
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Find the SRAMs
# ----------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_sram_(\w+)[./]u_macro$} [$inst getName] -> role]} {
        error "macros.tcl: unexpected macro [$inst getName]"
    }
    dict set srams $role $inst
}

# Four facing pairs, west to east. The west SRAM of a pair is turned R180
# and the east one mirrored MX, so both face their pins into the channel
# between them, with read data to the north and write controls to the south.
set pairs {
    {luma_fwd_top luma_fwd_bot}
    {chroma_fwd   chroma_bwd}
    {luma_bwd_top luma_bwd_bot}
    {resid_0      resid_1}
}
foreach pair $pairs {
    foreach role $pair {
        if {![dict exists $srams $role]} {
            error "macros.tcl: no SRAM u_sram_$role"
        }
    }
}
if {[dict size $srams] != 8} {
    error "macros.tcl: [dict size $srams] SRAMs, expected 8"
}

# ----------------------------------------------------------------------------
# Row geometry
# ----------------------------------------------------------------------------
set master  [[dict get $srams resid_0] getMaster]
set width   [expr {double([$master getWidth]) / $dbu}]
set height  [expr {double([$master getHeight]) / $dbu}]
set channel  $::env(TMC_SRAM_CHANNEL)
set back_gap $::env(TMC_SRAM_BACK_GAP)
lassign $::env(TMC_SRAM_ROW_Y) row_bottom row_top

set core [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set row_width  [expr {8 * $width + 4 * $channel + 3 * $back_gap}]
set x [expr {$core_left + ($core_right - $core_left - $row_width) / 2.0}]
set y [expr {$row_bottom + ($row_top - $row_bottom - $height) / 2.0}]

# ----------------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------------
foreach pair $pairs {
    lassign $pair west east
    place_macro -macro_name [[dict get $srams $west] getName] \
        -location [list $x $y] -orientation R180
    set x [expr {$x + $width + $channel}]
    place_macro -macro_name [[dict get $srams $east] getName] \
        -location [list $x $y] -orientation MX
    set x [expr {$x + $width + $back_gap}]
}

dict for {role inst} $srams {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "SRAM %-14s %-5s x %7.3f to %7.3f  y %7.3f to %7.3f" $role [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
