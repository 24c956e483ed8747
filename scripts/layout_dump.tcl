# ============================================================================
# layout_dump.tcl  Cell, SRAM and pin boxes of a database, for pictures
# ============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_TXT) w]

set die [$block getDieArea]
puts $out "die [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fill and decap cells would cover the whole core
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set kind cell
    if {[$master isBlock]} {
        set kind sram
    } elseif {[string match "SDFH*" [$master getName]]} {
        set kind flop
    } elseif {[string match "TAP*" [$master getName]]} {
        set kind tap
    }
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $out
