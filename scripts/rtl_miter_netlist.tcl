# ============================================================================
# rtl_miter_netlist.tcl  Logic netlist of a flow database
# ============================================================================

read_db $::env(MITER_ODB)
set block [ord::get_db_block]

# Taps, fill and decaps carry no logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP|FILLCELL)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(MITER_WORK)/netlist.v
