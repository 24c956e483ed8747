# ============================================================================
# synth.mk  Synthesis and scan settings
# ============================================================================

export SYNTH_SCRIPT           = $(TMC_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# The stock full and half adder map is slower than ABC at this clock
export ADDER_MAP_FILE =

export POST_SYNTH_TCL = $(TMC_ROOT)/flow/scan_insert.tcl
