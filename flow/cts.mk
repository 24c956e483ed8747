# ============================================================================
# cts.mk  Clock tree and timing repair after it
# ============================================================================

export PRE_CTS_TCL  = $(TMC_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(TMC_ROOT)/flow/cts_post.tcl

# SLVT buffers for the tree alone; the flip-flops stay LVT and RVT. Levels
# are balanced across the clock gates, and small clusters keep the leaf
# wire short. CTS_ARGS replaces the single settings, so all are given here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -distance_between_buffers 60 \
                  -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
                  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

# Port budgets follow the tree, so the SDC is read again after it and the
# repair runs in POST_CTS_TCL
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS          = 1

# Scan chains are reordered after the tree in segments of this many cells
# along their placement path (flow/scan_reorder.tcl)
export TMC_SCAN_SEGMENT = 64

# SRAM clocks, ahead of their neighbours (ps)
export TMC_SRAM_CLOCK_LEAD = 22

# Delay buffers of the tree whose every sink arrives later than the
# earliest register plus this window are taken out (flow/clock_balance.tcl,
# ps at SS as estimated after the tree)
export TMC_CLOCK_WINDOW = 45

# Registers within this much of the latest move to earlier leaf nets of
# their own gate (flow/cts_post.tcl, ps at SS)
export TMC_CLOCK_LATE = 10

# Port registers further than this from their mean clock arrival move to
# another leaf net in the routed ECO (flow/eco.tcl, ps at SS, extracted).
# Sign-off allows 5% of the period, 47.15 ps.
export TMC_PORT_WINDOW = 35

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
export HOLD_SLACK_MARGIN  = 12

# Port input paths are repaired again with this much more hold margin at
# FF (ps), which covers what extraction took from them in run V7
export TMC_PORT_HOLD_EXTRA = 15
export SETUP_SLACK_MARGIN = 0

# Clock pins at SS, for 60 ps at TT with room for routed wire (ps)
export TMC_CLOCK_SLEW_SS = 75

# Delay cells on return inputs with more output slew at SS than this go to
# faster twins after hold repair (ps, estimated wire). Extraction about
# doubles the estimate on these wires (160.8 ps at the tree stage against
# 317.6 ps extracted for the worst of run V6), and the routing ECO takes
# those over 100 ps once extracted.
export TMC_RETURN_SLEW_SS = 50
