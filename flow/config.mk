# ============================================================================
# config.mk  ORFS settings for the tawny_mc block
# ============================================================================

TMC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = tawny_mc
export DESIGN_NICKNAME = tawny_mc
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The RTL list comes from design.json, so the flow and sign-off read the
# same files. TMC_VERILOG_FILES replaces it for a trial netlist.
TMC_JSON_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TMC_ROOT)/design.json 2>/dev/null)
ifneq ($(strip $(TMC_VERILOG_FILES)),)
export VERILOG_FILES = $(TMC_VERILOG_FILES)
else
export VERILOG_FILES = $(addprefix $(TMC_ROOT)/,$(TMC_JSON_FILES))
endif
export VERILOG_INCLUDE_DIRS = $(TMC_ROOT)/rtl

export SDC_FILE = $(TMC_ROOT)/constraints/tawny_mc_func.sdc

# The flow times shift paths in the functional SDC, with scan pins free
export TMC_SCAN_FREE = 1

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner for mapping and placement. The first Vt gives the flip-flops.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
include $(TMC_ROOT)/flow/synth.mk
include $(TMC_ROOT)/flow/floorplan.mk
include $(TMC_ROOT)/flow/place.mk
