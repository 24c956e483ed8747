# ============================================================================
# route.tcl  Routing layers and track adjustments
# ============================================================================

# The floorplan stored the clock on M4 and up; the tree stays on M5 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed routing crowds M3 with pin escapes, so global routing leaves
# more of its tracks free. M2 keeps the platform's figure: at 0.40 the
# south-west corner, where hold repair of the ref_in paths puts about 900
# buffers within 12 um of the pins, overflowed and did not converge.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M3 0.30

# Repair after global routing keeps the fanout bound of placement
set_max_fanout $::env(TMC_MAX_FANOUT) [current_design]


# The tree builder puts a non-default rule on the root net of every gated
# branch. Global routing counted up to 200 tracks of one such net in a
# single gcell (congestion-5.rpt, clknet_0_u_row_fetch.g_table[7].entry_clk)
# and did not converge, so the clock nets route with the default rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Routing: non-default rule taken off $ndr_nets clock nets"
