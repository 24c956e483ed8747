# ============================================================================
# cts.tcl  Clock wire model, SLVT gates, SRAM clocks off the tree
# ============================================================================

# ORFS sources this file inside a procedure
global sram_gates

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spare flip-flops on the tree
# ----------------------------------------------------------------------------
# The tree builder reconnects every sink's clock pin, which dont_touch
# forbids (ODB-0370), so the spare flip-flops lose it until the tree is
# built and balanced (flow/cts_post.tcl).
foreach inst [$block getInsts] {
    if {[string match spare_*_dff_* [$inst getName]]} { $inst setDoNotTouch 0 }
}

# The platform estimates clock wire at 51 ohm/um. The tree is routed on M5
# to M7, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock gates to SLVT
# ----------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG(x\d+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> size]} continue
    $inst swapMaster [$db findMaster ICG${size}_ASAP7_75t_SL]
    incr swapped
}
puts "Clock tree: $swapped clock gates swapped to SLVT"

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# Each SRAM clock pin has a gate of its own. The tree builder would put
# those gates on a macro tree, clocked well ahead of the flip-flops, so
# their clock inputs leave the net now and join the built tree afterwards
# (flow/cts_post.tcl).
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term {rclk wclk} {
        set net [[$inst findITerm $term] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set gate [$iterm getInst]
            if {![string match ICG* [[$gate getMaster] getName]]} {
                error "cts.tcl: [$inst getName]/$term is driven by [$gate getName]"
            }
            set clock [$gate findITerm CLK]
            lappend sram_gates [list [$gate getName] [[$clock getNet] getName] [$inst getName]/$term]
            $clock disconnect
        }
    }
}
puts "Clock tree: [llength $sram_gates] SRAM clock gates held off the tree"
