# ============================================================================
# pins.tcl  Port placement by edge and interface
# ============================================================================

# ORFS sources this file inside a procedure
global track

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Track grids (offset, pitch) of the pin layers
array set track {
    M4 {0.012 0.048}
    M5 {0.012 0.048}
    M6 {0.016 0.064}
}

proc on_track {layer position} {
    lassign $::track($layer) offset pitch
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc place_row {pins layer start pitch y} {
    set x $start
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list [on_track $layer $x] $y] \
            -pin_size {0.024 0.240} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# ----------------------------------------------------------------------------
# Reference return, west in and east out
# ----------------------------------------------------------------------------
# Bit k of ref_in and ref_out sits at one y and on one layer, so abutted
# neighbours connect straight across. Even bits take M4 and odd bits M6,
# each at two of its tracks, centred in the band from 2 to 21 um.
set return_in  [concat ref_in_valid  [bus ref_in_tag 8]  [bus ref_in_data 256]]
set return_out [concat ref_out_valid [bus ref_out_tag 8] [bus ref_out_data 256]]
set band_centre 11.5
set m4_pitch 0.096
set m6_pitch 0.128
set m4_count [expr {([llength $return_in] + 1) / 2}]
set m6_count [expr {[llength $return_in] / 2}]
set m4_start [on_track M4 [expr {$band_centre - ($m4_count - 1) * $m4_pitch / 2.0}]]
set m6_start [on_track M6 [expr {$band_centre - ($m6_count - 1) * $m6_pitch / 2.0}]]

for {set k 0} {$k < [llength $return_in]} {incr k} {
    if {$k % 2 == 0} {
        set layer M4
        set size {0.240 0.024}
        set y [expr {$m4_start + ($k / 2) * $m4_pitch}]
    } else {
        set layer M6
        set size {0.240 0.032}
        set y [expr {$m6_start + ($k / 2) * $m6_pitch}]
    }
    place_pin -pin_name [lindex $return_in $k] -layer $layer \
        -location [list 0 $y] -pin_size $size -force_to_die_boundary
    place_pin -pin_name [lindex $return_out $k] -layer $layer \
        -location [list $die_width $y] -pin_size $size -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# North edge, cmd, req, res and pix from west to east
# ----------------------------------------------------------------------------
set north {}
foreach group {
    {cmd_valid cmd_ready cmd_data 64}
    {req_valid req_ready req_data 48}
    {res_valid res_ready res_data 64}
    {pix_valid pix_ready pix_data 64}
} {
    lassign $group valid ready data width
    lappend north [concat $valid $ready [bus $data $width]]
}
set north_count 0
foreach group $north {
    incr north_count [llength $group]
}

# Four empty slots separate the groups
set north_slots [expr {$north_count + 4 * ([llength $north] - 1)}]
set north_pitch [expr {floor(($die_width - 4.0) / $north_slots / 0.048) * 0.048}]
set x 2.0
foreach group $north {
    place_row $group M5 $x $north_pitch $die_height
    set x [expr {$x + ([llength $group] + 4) * $north_pitch}]
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# The core clock enters at the south-west corner, where the chip's clock
# spine ends. APB and chain 15 follow at the west end, near the register
# file, and the core chains spread over the rest of the edge.
place_row clk_core M5 0.5 0 0

set apb [concat scan_in\[15\] scan_out\[15\] clk_apb rst_apb_n apb_psel apb_penable apb_pwrite \
             [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32] \
             apb_pready apb_pslverr apb_irq]
place_row $apb M5 3.0 0.288 0

set control {rst_core_n inst_id[0] inst_id[1] scan_en scan_mode}
set x [expr {3.0 + ([llength $apb] + 4) * 0.288}]
place_row $control M5 $x 0.288 0

set chain_start [expr {$x + ([llength $control] + 4) * 0.288}]
set chain_pitch [expr {($die_width - 2.0 - $chain_start) / 15.0}]
for {set i 0} {$i < 15} {incr i} {
    place_row [list "scan_in\[$i\]" "scan_out\[$i\]"] M5 \
        [expr {$chain_start + $i * $chain_pitch}] 0.48 0
}

# ----------------------------------------------------------------------------
# Hold every pin in place
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend unplaced [$bterm getName]
        continue
    }
    foreach bpin $bpins {
        $bpin setPlacementStatus FIRM
    }
}
if {[llength $unplaced]} {
    error "pins.tcl: ports without a place: $unplaced"
}
