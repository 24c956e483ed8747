# ============================================================================
# floorplan.mk  Outline, pins, SRAMs and power grid
# ============================================================================

export PRE_FLOORPLAN_TCL   = $(TMC_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL       = $(TMC_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(TMC_ROOT)/flow/macros.tcl
export PDN_TCL             = $(TMC_ROOT)/flow/pdn.tcl

export TMC_UTILIZATION  = 0.53
export TMC_ASPECT_RATIO = 1.27
export TMC_CORE_MARGIN  = 1.08

# Core fixed at RTL freeze, from 53% utilization of the netlist of run P2
export TMC_CORE_SIZE    = 149.850 190.890

# SRAM row: y band, channel inside a pair, gap between the pairs' backs
# and the least gap at each end of the row
export TMC_SRAM_ROW_Y     = 24 60
export TMC_SRAM_CHANNEL   = 10.0
export TMC_SRAM_BACK_GAP  = 2.0
export TMC_SRAM_END_GAP   = 2.0

# Rows are cut this far from each SRAM, which keeps cells off its edges
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
