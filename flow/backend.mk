# ============================================================================
# backend.mk  ORFS settings from the clock tree to GDS
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The stage hooks find their own files from here
export TMC_ROOT

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Placement ran at SS alone. From the tree on, setup is repaired at SS and
# hold at FF, with the SRAM's typical view in both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export TMC_FUNC_SDC = $(TMC_ROOT)/constraints/tawny_mc_func.sdc

# Each stage writes its own timing report at both corners
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
include $(TMC_ROOT)/flow/cts.mk
include $(TMC_ROOT)/flow/route.mk
include $(TMC_ROOT)/flow/final.mk
