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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
export SPARES_TCL = $(TMC_ROOT)/flow/spares.tcl

# Clusters on a grid of columns by rows over the core, each on this many
# adjacent rows at its grid cell's centre, with two tie-low cells
export TMC_SPARE_GRID = 6 8
export TMC_SPARE_ROWS = 3
export TMC_SPARE_TIE  = TIELOx1_ASAP7_75t_R

# Kind, master and count of the spare gates of one cluster
export TMC_SPARE_KINDS = dff   SDFHx1_ASAP7_75t_L  3 \
                         nand2 NAND2x1_ASAP7_75t_L 3 \
                         nor2  NOR2x1_ASAP7_75t_L  3 \
                         inv   INVx1_ASAP7_75t_L   4 \
                         buf   BUFx2_ASAP7_75t_L   2 \
                         ao22  AO22x1_ASAP7_75t_L  2 \
                         xor2  XOR2x1_ASAP7_75t_L  1 \
                         aoi21 AOI21x1_ASAP7_75t_L 1 \
                         oai21 OAI21x1_ASAP7_75t_L 1

# Metal revision tie pairs in the netlist, placed this far (um) east of
# the first APB pin and north of the core's edge
export TMC_REVISION_PAIRS     = 4
export TMC_REVISION_TIE_OFFSET = 4.0
