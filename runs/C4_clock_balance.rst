.. ===========================================================================
.. C4_clock_balance.rst  Clock insertion and skew at SS
.. ===========================================================================

###############################################################
Run C4: delay buffers that overshoot, SRAM clocks on leaf nets
###############################################################

Runs V4 and V5 passed every sign-off check and missed one of the
project's own: ``make check-clock`` at SS gave an insertion of 368.8 ps
(350) and a skew of 117.2 ps over the sinks (80). Two attempts had missed
before (run C3): a clock port without the specification's BUFx4 driver,
which sign-off's ``sdc`` check rejected, and larger sink clusters, which
gave a later tree. This run is the third attempt.

1 Where the time went
=====================

``make check-clock`` on the tree stage's database of run V5 (estimated
parasitics, clock wire on M5) already missed, by more than the final
layout::

   SS  FAIL  insertion  375.1 ps at u_sram_chroma_bwd.u_macro/wclk (350)
   SS  info  earliest   270.8 ps at u_resid_buf.resid_read_data\[36\]$_SDFF_PN0_/CLK
   SS  FAIL  skew       104.3 ps over 16292 sinks (80)

So the cause lies in the tree, not in routing. The path to the latest
register of the final layout of run V5 (extracted, SS, no derate) runs
through five of the tree builder's delay buffers (``delaybuf_*``), the
cells its latency balancer adds to shorter branches::

   clkbuf_0_clk_core/A              BUFx12f  arr   83.4
   delaybuf_69_clk_core/A           BUFx12f  arr  112.9
   clkbuf_2_0_0_clk_core/A          BUFx8    arr  135.1
   clkbuf_3_0__f_clk_core/A         BUFx12f  arr  166.0
   delaybuf_68_clk_core/A           BUFx12f  arr  194.1
   delaybuf_66_clk_core/A           BUFx12f  arr  220.8
   delaybuf_67_clk_core/A           BUFx12f  arr  238.5
   clkbuf_leaf_57_clk_core/A        BUFx12f  arr  252.8
   delaybuf_64_clk_core/A           BUFx12f  arr  274.5
   u_row_fetch.g_lane\[2\].u_lane.u_h2_gate.u_icg/CLK   arr  295.2
   ...
   u_row_fetch.g_lane\[2\].u_lane.h2_pred$_DFF_P_/CLK  arr  367.1

A branch padded to match the deepest branch should not itself be the
deepest. Classed by the number of delay buffers above them, the sinks of
the tree stage's database of run V5 were:

.. table:: Sinks by delay buffers above them, run V5, tree stage, SS

   =============  =====  ===================
   Delay buffers  Sinks  Arrival (ps)
   =============  =====  ===================
   0              1,037  270.7 to 305.0
   1              2,253  196.4 to 329.4 *
   2              5,459  293.5 to 346.5
   3              4,508  300.6 to 342.2
   4              3,048  274.1 to 375.1
   5              87     366.7 to 373.5
   =============  =====  ===================

(* a dummy load of the tree builder, ``clkload0``, which the classing
script counted as a sink; ``make check-clock`` gives 270.8 ps as the
earliest sink.) The balancer's
estimate of the gated branches differs from the timer's, and the padded
branches overshoot by up to 70 ps. The SRAM clock gates then follow: each
is hung so that its SRAM pin leads the registers near it by 22 ps, and
near late registers it is late too.

2 Fix
=====

``flow/clock_balance.tcl``, sourced by the tree stage's hook, times the
tree at SS as the flow estimates it and, round by round, takes out each
delay buffer whose every sink arrives later than the earliest register
plus 45 ps (``TMC_CLOCK_WINDOW``), as long as none of its sinks would then
arrive before that register. A buffer's loads join the net that drove
it. It runs before the SRAM clocks join the tree and once more after the
slew sizing. From the tree stage's log (arrivals with the SDC's 5% late
derate)::

   Clock balance clk_core round 1: 16276 registers at 284.3 to 386.4 ps at SS, 74 delay buffers
   Clock balance clk_core round 5: 16276 registers at 290.9 to 351.8 ps at SS, 58 delay buffers
   Clock balance: 16 delay buffers taken out before the SRAM clocks join

The first trial also kept the SRAM gates' old choice of net, any ungated
tree net within 80 um. With the tree balanced, nearly every SRAM target
fell to the earliest register, and the gates went to nets of the fourth
level: the latest register moved from 351.8 to 364.3 ps, and the pin of
``u_sram_luma_bwd_top`` from 306.6 ps, when its gate was hung, to 346.9 ps
after the other gates had joined. A second pass that chose each gate
again with the others in place made it worse (271 to 310 ps against
targets of 291 to 305 ps, and one gate's pin at 102 ps of slew). The
gates now hang on leaf nets only, whose loads are registers, so that a
gate slows 16 registers and not a branch. Their target stays 22 ps ahead
of the registers within 25 um, but not before the earliest register::

   SRAM clock u_sram_chroma_bwd.u_macro/wclk           on clknet_leaf_55_clk_core                   306.7 ps, target  304.5 ps
   SRAM clock u_sram_luma_bwd_top.u_macro/wclk         on clknet_leaf_58_clk_core                   287.9 ps, target  293.0 ps

3 Tree stage
============

``make check-clock`` on the tree stage's database (estimated, clock wire
on M5, no derate), against run V5's:

.. table:: Clock at the tree stage

   =====================  ===========  ===========
   Figure                 V5 (ps)      C4 (ps)
   =====================  ===========  ===========
   Insertion, SS          375.1        335.1
   Earliest sink, SS      270.8        277.1
   Skew over sinks, SS    104.3        58.0
   SRAM clock pins, SS    296.6-375.1  287.8-308.1
   Insertion, FF          n/a          221.7
   Skew over sinks, FF    n/a          43.8
   =====================  ===========  ===========

The latest sink is now a register behind ``u_row_fetch.u_diff_gate``,
whose 207 registers sit three buffer levels below their gate and have no
delay buffer above them. After repair, setup was -0.2 ps at SS and hold
+11.5 ps at FF; hold repair added 3,839 cells (3,652 in run C3).

From the tree stage to the final layout, the arrivals of run V5 moved by
-9.8 ps on average (standard deviation 6.7 ps, compared sink by sink, SS,
extracted against estimated). The ungated branch of registers behind
``delaybuf_70`` to ``delaybuf_73`` (2,409 sinks) moved by -20.2 ps, the
other branches by -3 to -12 ps, so the earliest sinks, which sit on that
branch, gain about 10 ps of skew after routing.

4 Routed layout
===============

The same run went on through global route (12 threads; setup +0.1 ps at
SS, hold +9.5 ps at FF, no overflow, 592 hold buffers), detailed routing
(2,565 s, 0 violations) and the ECO stages. The flow's extracted timing
then showed setup -3.8 ps at SS on one endpoint, and ``make
check-clock`` on the final layout::

   SS  PASS  insertion  341.4 ps at u_ref_capture.g_bank\[0\].word2\[38\]$_DFF_P_/CLK (350)
   SS  info  earliest   250.9 ps at u_recon.resid_read_block\[1\]$_DFFE_PP_/CLK
   SS  FAIL  skew       90.5 ps over 16292 sinks (80)

Insertion had moved from 335.1 ps estimated to 341.4 ps, set now by the
registers behind ``u_ref_capture.g_bank[0].u_load_gate``, which no delay
buffer precedes. The skew came from the other end: the four earliest
sinks (250.9, 261.1, 261.9 and 262.3 ps) were registers that the tree
builder had left on nets of the fourth level of the ungated tree
(``clknet_4_15_0_clk_core_regs``, ``clknet_4_0_0_clk_core_regs``,
``clknet_4_3_0_clk_core_regs``), nets that also drive tree buffers; the
next sink arrived at 268.0 ps. The failing setup path was captured at
251.7 ps (with derate) on an early leaf.

Two steps joined the ECO on the routed database (commit dae47d6):

- ``flow/eco.tcl`` chooses, on the extracted layout, a leaf net within
  40 um for each register on an inner tree net, of the same gate or of
  the ungated tree: the one whose registers arrive earliest at or after
  the earliest register on any leaf net, with 5 ps of room under the
  tree's slew limit, and only where the register's hold slack at FF and
  the setup slack of the paths it launches stay 3 ps or more after the
  shift. ``flow/eco_route.tcl`` reconnects the registers and routes the
  old and new nets again. A first version counted the tree builder's
  dummy loads as tree buffers and classed 1,286 registers as on inner
  nets; it was stopped before any routing.
- ``flow/eco.tcl`` swaps cells of a path with less than 3 ps of setup to
  their SLVT twin, from the endpoint back, keeping a swap only where the
  endpoint gains and hold at FF stays at or above 3 ps. A first version
  walked the path from the start and only reached the tree's buffers,
  which are already SLVT, so it swapped nothing; the path lists its pins
  from the endpoint.

From the ECO's report (arrivals with the SDC's 5% late derate)::

   clock: 4 sinks on inner tree nets, earliest sink on a leaf net 281.4 ps at SS
     u_recon.resid_read_block\[1\]$_DFFE_PP_/CLK from clknet_4_15_0_clk_core_regs (263.5 ps) to clknet_leaf_125_clk_core_regs (292.5 ps), hold 63.3 ps and setup 365.1 ps before
   setup: endpoints under 3.0 ps at SS, hold floor 3.0 ps
     u_row_fetch.look_x0[10]$_DFF_P_/D: place8002 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL
     u_row_fetch.look_x0[10]$_DFF_P_/D: -3.8 to 3.8 ps

Incremental routing of the touched nets went 67, 2, 2, 0 violations. The
flow's extracted timing after the final stage: setup +3.8 ps at SS, hold
+4.8 ps at FF. ``make check-clock`` on the final layout::

   SS  PASS  insertion  341.4 ps at u_ref_capture.g_bank\[0\].word2\[38\]$_DFF_P_/CLK (350)
   SS  info  earliest   268.0 ps at u_row_fetch.g_lane\[1\].u_lane.in_taps\[58\]$_DFF_P_/CLK
   SS  info  srams      284.2 to 329.7 ps over 16 clock pins
   SS  PASS  skew       73.4 ps over 16292 sinks (80)
   FF  PASS  insertion  234.2 ps at u_ref_capture.g_bank\[0\].word2\[38\]$_DFF_P_/CLK (350)
   FF  PASS  skew       59.1 ps over 16292 sinks (80)

Both targets are met at SS with 8.6 ps of margin on insertion and 6.6 ps
on skew, less than the 20 ps and 10 ps aimed at: the latest registers
sit three levels below a clock gate with no delay buffer above them, and
the estimate of the tree stage misses the routed arrivals by -29 to
+13 ps sink by sink (run V5).

5 Return inputs
===============

``make signoff`` on that layout, from a clean clone of commit dae47d6,
ended in ``SIGNOFF PASS`` (28 checks), and every own check passed but
the two-instance check at SS::

   SS  PASS  setup +20  worst slack 31.1 ps at u_east/ref_in_data[97], 265 of 265 bits timed
   SS  FAIL  setup -20  worst slack -8.9 ps at u_east/ref_in_data[97], 265 of 265 bits timed

(+159.5 ps in run V5). The setup arc of ``ref_in_data[97]`` in the SS
model had gone from -88.9 to +151.0 ps. The path, extracted at SS::

   ref_in_data[97] (in)                                    637.6
   hold11817/Y (HB4xp67_ASAP7_75t_R)    slew  39.8   84.2   721.8
   input923/Y (BUFx2_ASAP7_75t_L)       slew  67.2   49.7   771.5
   hold11818/Y (HB4xp67_ASAP7_75t_R)    slew 303.8  235.7  1007.1
   u_ref_capture.pass_data[97]$_DFF_P_/D                  1016.2

Hold repair at the tree stage, on estimated wire, had put a second delay
cell after the input buffer, where it drives the long wire to the
pass-through register at mid-width. 420 delay cells lay on the 265
return input paths, 154 of them with more than 150 ps of output slew at
SS; the worst hold slack of those paths at FF was +11.4 ps. With every
one of them swapped to SLVT, in a trial session on the final database,
the worst return input setup slack at SS went from +117.4 to +223.6 ps
and hold at FF to -0.9 ps, so the swap has to be chosen cell by cell.

``flow/eco.tcl`` now swaps each delay cell on a return input path whose
output slew at SS passes 100 ps to its SLVT twin, or else its LVT twin,
where the endpoint keeps 3 ps of hold at FF and hold elsewhere stays
above the floor: 153 of 154 went to SLVT, and the endpoints kept 76 to
90 ps of hold at FF::

   return inputs: 154 delay cells with more than 100 ps of output slew at SS
     hold11818 (303.8 ps) HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_SL, hold at u_ref_capture.pass_data[97]$_DFF_P_/D 87.3 ps
   return inputs: 153 delay cells swapped to faster twins

Run V6 judges the layout with that step, with the command and every own
check.
