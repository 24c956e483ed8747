# ============================================================================
# changes.tcl  Metal revision 1, bit 0 of METAL set
# ============================================================================

metal_tie u_apb_regs.u_metal_bit_0 high
