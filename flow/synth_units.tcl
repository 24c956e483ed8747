# ============================================================================
# synth_units.tcl  Synthesis of tawny_mc with its hierarchy kept, to count
#                  the cells of each unit
# ============================================================================
# The same generic synthesis and mapping as flow/synth.tcl, without
# flattening, so that each module keeps its own cells. The counts differ a
# little from the flat netlist's, which optimizes across the units.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

synth -noabc -top $::env(DESIGN_NAME) \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args -D $::env(ABC_CLOCK_PERIOD_IN_PS)
opt_clean -purge

tee -o $::env(REPORTS_DIR)/synth_units_stat.txt stat {*}$lib_args -top $::env(DESIGN_NAME)
