.. ===========================================================================
.. V8_release_1_3_attempt.rst  First release run of release 1.3
.. ===========================================================================

##########################################
Run V8: first release run of release 1.3
##########################################

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
4993535, laid out as CI lays it out, with an empty ``build/``, an empty
HOME and the Makefile's pinned 12 threads, ran every stage from synthesis
to GDS, the sign-off command and the project's own checks. Nothing in the
clone changed while it ran. It took 3 h 01 min of wall clock (30.6 GB at
most), of which detailed routing took 1 h 13 min.

It ended in ``SIGNOFF FAIL``: 27 checks passed and ``clocks`` failed on
the port registers' clock window. The own check ``check-clock`` also
failed, on the skew over the sinks at SS. Release 1.3 is therefore not
signed off, ``signoff run --release`` was not run, and the
``runs/signoff.csv`` that ``--record`` wrote in the clone was not taken.
Release 1.2 stays the signed-off release.

An earlier start of the same run, V8a at commit de6606e, was stopped in
placement: the eight revision tie cells had their 16 supply pins on no net,
since the floorplan had made them dont_touch before ``global_connect``
ran. Commit 4993535 connects them, and ``check-spares`` now fails on any
floating supply pin of a spare or a tie. It was seen to fail on the placed
database of the stopped run (``FAIL supplies 16 of 2128 supply pins of
spares and revision ties on no net``) and to pass on this run's.

1 Stages
========

.. table:: Stages of run V8 (SS unless stated)

   =============  ==================================================================
   Stage          Figures
   =============  ==================================================================
   Synthesis      73,634 cells in the flow's count, 73,626 in sign-off's (release
                  1.2: 73,170)
   Spares         1,056 spare cells in 48 clusters, at most 3.49 um from their grid
                  centres; the 4 revision tie pairs 0.06 um from their target
   Clock tree     15,299 sinks with the 144 spare flip-flops; estimated registers
                  296.9 to 350.8 ps (run V7: 294.5 to 341.3 ps); after repair setup
                  -1.8 ps, hold +28.2 ps SS and +11.8 ps FF
   Global route   no overflow, 679,648 um; setup +0.1 ps, hold +25.9 ps SS,
                  +11.4 ps FF
   Detail route   24,552 violations after the first pass, 0 after the last,
                  1 h 13 min on 12 threads
   ECO            1 setup cell to SLVT, 49 hold cells to slower twins, no clock
                  move and no net split. Extracted: setup +12.0 ps SS, hold
                  +8.8 ps FF
   =============  ==================================================================

2 Sign-off
==========

The command's verdict::

   FAIL  clocks       13 of 16 items passed, 1377 s
         fail port_skew/func/SS/clk_core: 0.052108 ns (at most 0.04715),
              u_fetch_gen.quiet_count[11]$_SDFFE_PN0P_/CLK at 0.3341, mean 0.282;
              1 of 1048 port registers over
   SIGNOFF FAIL tawny_mc (not signed off): 27 passed; failed: clocks

The same register is 51.0 ps from the mean at TT and 51.6 ps at FF. The
other checks passed: bench 16 of 16, ``equiv``, ``rtl`` 7 of 7, LVS, DRC,
routing with 0 violations, gate-level runs 24 of 24, mutants 90.0% and
75.0%, coverage 98.8% and 98.0% in sign-off's count, IR drop 0.99%
(6.93 mV), and the goals ``synth_cells`` 73,626 (at most 78,300) and
``power_mw`` 47.1 (at most 48.2).

.. table:: Timing at sign-off, worst slack (ps)

   ======  ==============  =============
   Corner  Setup, func     Hold
   ======  ==============  =============
   SS      +12.0           +24.2
   TT      +128.8          +17.2
   FF      +191.5          +8.8
   ======  ==============  =============

Shift-mode setup is +150.9 ps at SS. The worst hold at FF, +8.8 ps, is
the scan path from ``u_row_fetch.g_lane[7].u_lane.v1_far[9]`` to the SI
pin of ``u_row_fetch.g_lane[6].u_lane.h1_near[4]``, which the ECO's swap
took from -2.0 to +8.8 ps. Clock slew at TT is 59.6 ps against 60.

The own checks passed apart from ``check-clock``: scan shift through 16
chains with 0 wrong bits, the four-state reset simulation, the RTL against
the final netlist in 12 of 12 runs, utilization 48.42% of the frozen core,
SLVT 11.7%, the spare check (below), the views, the Liberty models within
3.2 ps of the block, and the two-instance abutment.

.. table:: Clock at sign-off, check-clock, extracted

   ======  ==========================================  =====================
   Corner  Insertion                                   Skew over the sinks
   ======  ==========================================  =====================
   SS      346.3 ps at ``u_ref_capture.g_bank[1]``     88.4 ps, FAIL (80)
   FF      244.8 ps                                    77.8 ps
   ======  ==========================================  =====================

The earliest sink at SS is ``u_resid_buf.resid_read_data[17]`` at 258.0
ps. Release 1.2 had 320.3 ps of insertion and 55.7 ps of skew at SS (run
V7). The latest registers are in the reference capture banks, as in run
V7a. Section 6 gives what was found of the cause.

3 Spares, power and pins
========================

``make check-spares`` on the final database passed: 48 of 48 clusters
with 1,056 cells, none moved or changed since the spare stage, every
input on its cluster's tie net (at most 28 loads a tie), no spare output
loaded, 144 of 144 spare flip-flops clocked from ``clk_core``, every
register within 24.08 um of a spare flip-flop (at most 30), no floating
supply pin, and 960 spare gates of 83,063 placed standard cells (1.16%).

``scripts/unit_power.py`` on sign-off's per-instance power gives 35.116
mW of cells and SRAM pins, 47.116 mW with the SRAMs' allowance (run V7:
34.496 and 46.496). The spares take 0.192 mW, all of it the clock pins of
the spare flip-flops, and the clock tree 8.905 mW against 8.432 mW.

``make compare-pins`` compared this run's LEF view with one written from
the floorplan database of commit 02299a3 (release 1.2), whose pins are
placed at the floorplan and not moved by any later stage::

   old /var/cache/tawny_rel12/lef_fp/tawny_mc.lef: tawny_mc, 152.01 x 193.05 um, 902 pins
   new build/views/tawny_mc.lef: tawny_mc, 152.01 x 193.05 um, 902 pins, 928 shapes
   compare_lef_pins: PASS, size and every pin's direction, use, layers and shapes equal

4 Port input hold
=================

``make report-port-hold`` reads the hold at FF of each input on the tree
stage's database (placement parasitics) and on the final one (extracted),
both with the signed-off constraints. Every input is at least +10 ps at
the end. The ``ref_in_data`` bits lose the most after the tree stage,
where the routed wire to their pass-through registers replaces the
estimate.

.. table:: Hold at FF of the inputs, worst bit of each (ps)

   ==============  ====  ======  ======  ============
   Input           Bits  Tree    Final   Largest loss
   ==============  ====  ======  ======  ============
   ref_in_data     256   28.2    11.4    49.7
   cmd_data        64    8.8     18.1    0.8
   scan_in         16    23.2    22.8    9.9
   res_data        64    24.3    22.9    4.7
   pix_ready       1     26.1    25.6    0.5
   cmd_valid       1     21.0    29.3    -8.3
   req_ready       1     44.3    30.1    14.2
   res_valid       1     40.7    34.6    6.1
   ==============  ====  ======  ======  ============

``scan_in[5]``, whose path set release 1.2's +6.5 ps, is at +22.8 ps. The
tree stage left ``cmd_data[61]`` at +8.85 ps against the 27 ps that its
second hold repair aims at. The hold aim of +10 ps at FF is met at every
input but missed by the internal scan path above.

5 Return wires
==============

``make report-return-wires`` measures the routed length of the 2,307 nets
of the 265 return bits over their shortest tree, and the slack of each
return path, at global route and at sign-off.

.. table:: Return wires, runs V8 global route and final

   ==============================  ==================  ==================
   Figure                          Global route        Final
   ==============================  ==================  ==================
   Excess over the shortest tree   median 2.1, max     median 0.2, max
                                   150.7 um            130.5 um
   Nets over 9.17 um               687                 474
   Input setup at SS               167.7 to 336.3 ps   163.3 to 349.8 ps
   Input hold at FF                13.1 to 90.0 ps     11.4 to 97.1 ps
   Output setup at SS              55.1 to 373.9 ps    26.3 to 381.1 ps
   Output hold at FF               98.0 to 247.5 ps    92.8 to 254.0 ps
   ==============================  ==================  ==================

The return wires still take the router's routes: net11061 of an output bit
runs 193.5 um for a 63.1 um tree. Routes of a known length stay open.

6 Cause and next step
=====================

.. figure:: img/v8_clocks.png

   Clock nets of run V8's final database, from the flow's final report.
   The SRAM row runs across the lower third, and the return band lies
   below it along the south edge.

Both failures come from the clock tree. The port register
``u_fetch_gen.quiet_count[11]`` hangs on a leaf net that arrives 51 ps
after the port registers' mean at SS in the flow's extraction, and no
stage looks at the port registers' window. The insertion and the skew at
SS grew from the tree stage's estimate to the routed design: the latest
register was estimated at 350.8 ps and measured at 346.3 ps, where run V7
went from 341.3 to 320.3 ps.

The spare flip-flops among the tree's sinks are not the cause. The tree
stage was run again from this run's placed database with the spare
flip-flops held off the tree and hung on the nearest ungated leaf net
after balancing (at most 24.9 um from a load). Its registers were
estimated at 296.6 to 347.1 ps after balancing, against 296.9 to 347.4 ps
with the spare flip-flops built into the tree, so that change was not
kept.

The arrivals of every clock pin at SS, estimated on the tree stage's
database and extracted on the final one (``scripts/check_clock.tcl`` with
each arrival written out), show where the routed tree departs from the
estimate. The median sink arrives 21.5 ps earlier once extracted, but the
sinks of five leaf nets of the register tree arrive 19 to 42 ps later
(``clknet_leaf_104``, ``_106``, ``_107``, ``_108`` and ``_0`` of
``clk_core_regs``), and they are the latest sinks of the block and the
late port register. Three of them hang on ``clknet_3_0__leaf_clk_core_regs``,
whose buffers sit 5 to 23 um from the south edge under the return band,
and which is routed 220.9 um for a bounding box of 87.3 um. The detour of
that branch through the congested band is the leading suspect. It was not
compared with run V7, whose database was not kept.

The routed ECO now moves a port register that lies more than 35 ps from
the port registers' mean (``TMC_PORT_WINDOW``) to a leaf net of its own
gate within 40 um whose median lies 5 ps inside the window, the smallest
such move that leaves every slack of the register at 3 ps or more. Run on
this run's routed database it found 1,033 port registers on ``clk_core``
(sign-off counts 1,048 on both clocks), mean 306.4 ps, and chose to move
``quiet_count[11]`` from 357.3 to 334.3 ps, its setup and hold then at
+189.7, +45.7, +239.7 and +23.4 ps. A move straight to the mean would have
left the hold of the paths that it launches at -5.4 ps. The change has
not been through a full run.

With that move applied to a copy of this run's routed database, the
routing ECO stopped in detailed routing with DRT-1231 on
``u_apb_regs.snap_stale[1]/SE``, a pin of the untouched scan enable tree,
and metal revision 1 stopped on the same pin (run Q1). Both stages now
list the nets of such pins from the router's log and run again with
those nets' wires removed too (review row 44). The second attempt of
metal revision 1 got past pin access this way; the routing ECO's second
attempt was stopped before it ran, to leave memory to the metal stage,
so the ECO with its port register move has not yet reached a routed
database.
