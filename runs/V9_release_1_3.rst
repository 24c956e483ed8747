.. ===========================================================================
.. V9_release_1_3.rst  Release run of release 1.3 with the RTL repairs
.. ===========================================================================

#####################################
Run V9: release run of release 1.3
#####################################

Release 1.3 carries two repairs of the RTL (commit 6c957fd): the output
queue of the row fetch reserves an entry at the first part of a row's
record, so that rows with two predictions no longer overwrite the head
row when ``pix_ready`` or the residuals hold the queue full, and the
STATUS bits are set by events carried in the status word, with the core
side of the status handshake reset by the APB reset alone.

The run started from a clean clone of 6c957fd, laid out as CI lays it
out, with an empty ``build/``, an empty HOME and the Makefile's pinned 12
threads: ``make grt``, then ``make signoff SIGNOFF_FLAGS=--record`` in the
same clone. Before sign-off the clone was fast-forwarded to a357d1e, whose
commits add the corner-case runs, the own check ``status-crossing-sim``
and documents, and change no file that a flow stage reads. That first
pass, V9a, ended in ``SIGNOFF FAIL`` on setup. The clone was then
fast-forwarded to dad3d88, which mends the ECO script (section 2), and
``make signoff SIGNOFF_FLAGS=--record`` ran again from the routed ECO
stage on. It ended in ``SIGNOFF PASS``. Every stage up to detailed
routing read the same files at 6c957fd and at dad3d88, so the figures are
those of dad3d88. The own check ``check-liberty`` failed on a fault of its
own (section 4) and passed at 4801046, which changes only that script.
``signoff run --release`` on the same clone, with an output folder of its
own, applied the release bars (section 3).

1 Stages
========

.. table:: Stages of run V9 (SS unless stated)

   =============  ==================================================================
   Stage          Figures
   =============  ==================================================================
   Synthesis      73,185 cells in the flow's count, 73,177 in sign-off's (run V8:
                  73,634 and 73,626), 1 min 58 s
   Clock tree     15,276 sinks with the spare flip-flops, estimated 294.5 to 347.8
                  ps (run V8: 296.9 to 350.8); after repair setup -1.7 ps, hold
                  +25.8 ps SS and +11.6 ps FF; 7 min 8 s
   Global route   no overflow, 674,381 um; setup -1.0 ps, hold +25.5 ps SS and
                  +12.0 ps FF; 8 min 43 s
   Detail route   24,417 violations after the first pass, 0 after the last,
                  28 min 7 s on 12 threads, 30.6 GB at most
   ECO            1 port register moved, 1 slew driver and 23 setup cells to SLVT,
                  36 hold cells to slower twins; its routing stopped once on
                  DRT-1231 (``u_row_fetch.g_lane[5].u_lane.g2_top[0]/SE``, a
                  scan enable net it had not touched) and routed on the second
                  attempt with that net rerouted too
   Final          setup +9.6 ps SS, hold +5.2 ps FF, extracted
   =============  ==================================================================

The routed ECO moved the port register ``u_fetch_gen.quiet_count[6]`` from
337.6 to 328.4 ps, 38.9 ps after the port registers' mean of 298.7 ps
before the move, so the routed move of port registers outside
``TMC_PORT_WINDOW`` has now been through a whole run.

2 First pass, V9a
=================

Sign-off of the first pass failed on one item::

   FAIL  slack        44 of 45 items passed, 186 s
         fail setup/func/SS: -0.006958 ns (at least 0),
              u_ref_capture.pass_tag[1]$_DFF_P_/QN to
              u_ref_capture.g_quarter[2].g_slot[2].broken$_SDFFE_PP0P_/D;
              4 of 31405 endpoints miss, by 0.02259 ns in all
   SIGNOFF FAIL tawny_mc (not signed off): 27 passed; failed: slack

The ECO had found the four endpoints under its 10 ps margin and swapped
nothing on them. Its ``end_slack`` took the first path that
``find_timing_paths`` returned for an endpoint, one for each path group.
The slot registers of the reference capture end paths of ``clk_core`` and
the maximum-delay paths from ``inst_id``, and the latter, at +142.8 ps,
came first::

   5_4_eco.rpt, V9a:  u_ref_capture.g_quarter[2].g_slot[2].broken$_SDFFE_PP0P_/D: 142.8 to 142.8 ps
   5_4_eco.rpt, V9:   u_ref_capture.g_quarter[2].g_slot[2].broken$_SDFFE_PP0P_/D: -7.0 to 32.6 ps

Commit dad3d88 takes the least slack over every group. With it the ECO
swapped two cells on each of the four paths to SLVT, and setup at SS went
from -7.0 to +9.6 ps. Everything else of V9a passed, as in V9.

3 Sign-off
==========

The command's verdict on V9::

   PASS  slack        45 of 45 items passed, 211 s
   PASS  clocks       16 of 16 items passed, 697 s
   SIGNOFF PASS tawny_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It passed bench 16 of 16, ``equiv`` 6 of 6, ``rtl`` 7 of 7, crossings 7 of 7, LVS,
DRC, routing with 0 violations, gate-level runs 24 of 24, mutants 90%
and 75%, coverage 98.9% of lines and 98.1% of branches, IR drop 1.25%
(8.77 mV), and the goals ``synth_cells`` 73,177 (at most 78,300) and
``power_mw`` 47.05 (at most 48.2). The port registers lie within 33.4 ps
of their mean at SS (at most 47.15), and clock slew at TT is 32.3 ps
(run V8: 59.6 ps, limit 60).

.. table:: Timing at sign-off, worst slack (ps)

   ======  ==============  =============
   Corner  Setup, func     Hold
   ======  ==============  =============
   SS      +9.6            +24.1
   TT      +129.1          +15.6
   FF      +188.5          +5.2
   ======  ==============  =============

Shift-mode setup is +114.3 ps at SS. The worst hold at FF is the scan
path from ``u_gmc_warp.g_lanes[3].lane_pos_x[7]`` to the SI pin of
``u_row_fetch.bank_words[1][1]``. The ECO's own extraction read +9.7 ps
at FF after its hold swaps, and the final report and sign-off read
+5.2 ps. The capture register hangs on ``clknet_leaf_0_clk_core_regs``,
whose leaf buffer takes 44.6 ps at FF in sign-off's path, and that is the
net to which the ECO moved ``quiet_count[6]``. The ECO weighs a move
against the moved register's own four slacks, not against those of the
other loads of the net that it joins, and the extra load and the
rerouted net make them later. That is the likely cause; no trial
confirmed it. The aim of +10 ps is missed.

``signoff run --release`` on the same clone, with an output folder of its
own, took about 15 minutes::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tawny_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4 Own checks
============

The own checks passed apart from ``check-liberty``: scan shift through 16
chains, the four-state reset simulation, the status handshake simulation
(55,538 and 50,253 checks), the RTL against the final netlist in 12 of 12
runs, utilization 48.29% of the frozen core, SLVT 12.0%, the spare check
(48 clusters, 1,056 cells, every register within 23.87 um of a spare
flip-flop, 1.16% spare gates), the views and the two-instance abutment.

.. table:: Clock at sign-off, check-clock, extracted

   ======  ==========================================  =====================
   Corner  Insertion                                   Skew over the sinks
   ======  ==========================================  =====================
   SS      323.6 ps at ``u_row_fetch.win_ren[1]``      63.9 ps
   FF      223.1 ps                                    54.7 ps
   ======  ==========================================  =====================

The late branch of run V8 did not come back: at SS the routed tree
spreads over 63.9 ps against 88.4 ps, and the insertion is 323.6 ps
against 346.3 ps. A skew step for the routed ECO was written for the case
that it did and was not committed, since this tree did not need it.

``check-liberty`` failed at TT and FF on the setup arcs of ``inst_id``::

   TT  FAIL  setup  895 arcs, worst +16.7 ps (inst_id[0] fall setup_rising clk_core: model 355.9, block 339.2)
   FF  FAIL  setup  895 arcs, worst +14.0 ps (inst_id[1] fall setup_rising clk_core: model 260.0, block 246.0)

The check reads the block's side of an input arc from the first ten paths
of each group, in slack order. ``inst_id`` reaches its registers under a
maximum delay that ignores the clock, and slack order is then not the
order of data arrival less clock latency. Reading every endpoint of the
input's cone (commit 4801046) gives the model's values::

   SS  PASS  setup  895 arcs, worst -0.0 ps (inst_id[0] rise setup_rising clk_core: model 512.8, block 512.8)
   TT  PASS  setup  895 arcs, worst -0.0 ps (inst_id[1] rise setup_rising clk_core: model 345.5, block 345.5)
   FF  PASS  setup  895 arcs, worst -0.0 ps (inst_id[0] rise setup_rising clk_core: model 262.1, block 262.1)

Every arc of the three models is now within 2.8 ps of the block.

5 Ports, return wires and pins
==============================

``make report-port-hold``: every input is at least +24.3 ps at FF at the
end (``scan_in[15]``), and the largest loss from the tree stage is 23.8
ps on ``ref_in_data``; none is under the aim of +10 ps.

.. table:: Return wires, run V9 global route and final

   ==============================  ==================  ==================
   Figure                          Global route        Final
   ==============================  ==================  ==================
   Excess over the shortest tree   median 2.0, max     median 0.2, max
                                   74.0 um             64.7 um
   Nets over 9.67 um               602                 440
   Input setup at SS               174.3 to 318.3 ps   176.2 to 320.7 ps
   Input hold at FF                26.2 to 91.4 ps     26.9 to 89.0 ps
   Output setup at SS              69.1 to 346.1 ps    22.9 to 336.9 ps
   Output hold at FF               106.6 to 242.5 ps   111.9 to 256.9 ps
   ==============================  ==================  ==================

``make compare-pins`` against a LEF written from the floorplan database of
02299a3 (release 1.2) passed: 152.01 x 193.05 um, 902 pins, size and every
pin's direction, use, layers and shapes equal.

.. figure:: img/v9_route.png

   Cell density of run V9's final database, fill and decap cells left out.

6 Against release 1.2 and run V8
================================

.. table:: Releases 1.2 and 1.3

   ==============================  ===============  ===============  ===============
   Figure                          V7 (1.2)         V8               V9 (1.3)
   ==============================  ===============  ===============  ===============
   Sign-off                        PASS             FAIL (clocks)    PASS
   Cells after synthesis           73,170           73,626           73,177
   Placed standard cells           81,532           83,063           82,874
   Power on the workload           46.5 mW          47.1 mW          47.05 mW
   Setup SS, hold FF               +10.5, +6.5 ps   +12.0, +8.8 ps   +9.6, +5.2 ps
   Insertion SS, skew SS           320.3, 55.7 ps   346.3, 88.4 ps   323.6, 63.9 ps
   Clock slew at TT                38.4 ps          59.6 ps          32.3 ps
   Starting utilization            47.9%            48.4%            48.3%
   ==============================  ===============  ===============  ===============

7 Rebuild
=========

A second clean clone, of e07d4e8 (documents and the ``check-liberty``
script after dad3d88), with an empty ``build/`` and HOME, ran ``make
signoff`` at 12 threads in one pass: 1 h 43 min of wall clock for every
stage, sign-off and the own checks. Global routing gave the same 674,381
um and slacks, the ECO made the same moves and swaps, and the final
report read the same +9.6 ps and +5.2 ps. Sign-off ended in ``SIGNOFF
PASS`` with 29 checks, its ``record`` check comparing all 18 figures with
the ``runs/signoff.csv`` that run V9 wrote::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tawny_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed, ``check-clock`` with the same 323.6 and 63.9 ps at
SS and ``status-crossing-sim`` with the same counts. The synthesized
netlists differ only in the source paths that they carry, which is why
the databases' checksums differ from run V9's.

Not done: the metal-only stage on this database, whose qualification
stays open.
