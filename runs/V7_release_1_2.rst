.. ===========================================================================
.. V7_release_1_2.rst  Release run of release 1.2
.. ===========================================================================

##################################
Run V7: release run of release 1.2
##################################

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
ad9ac85 laid out as CI lays it out, with an empty ``build/`` and the
Makefile's pinned 12 threads, ran every stage from synthesis to GDS, the
sign-off command and the project's own checks. It ended in ``SIGNOFF
PASS`` (28 checks passed, none open) and every own check passed, in 1 h
28 min of wall clock (30.6 GB at most, in detailed routing). While
detailed routing ran, the clone was fast-forwarded to commit 02299a3,
which changes only ``flow/eco.tcl`` (the 10 ps margins of the ECO steps)
and a run record. No stage before the ECO reads that file, and the
content stamps show every earlier stage's inputs equal at both commits,
so the run is that of commit 02299a3. ``runs/signoff.csv`` was renewed
from it with ``--record``. ``signoff run signoff/tawny_mc.toml --release``
on the same clone, with an output folder of its own, then applied the
release bars and also ended in ``SIGNOFF PASS`` (29 checks passed, the
record among them, in about 18 minutes).

1 Stages
========

.. table:: Stages of run V7 (SS unless stated)

   =============  ==================================================================
   Stage          Figures
   =============  ==================================================================
   Synthesis      73,170 cells (release 1.1: 86,995)
   Placement      447 fanout violations repaired with 810 buffers at the bound of 32;
                  78,414 instances, 49% utilization
   Clock tree     1 register moved from an inner tree net to a leaf net; no late
                  register within 30 um of an earlier leaf; 0 return-input delay
                  cells over 50 ps; insertion 325.0 ps, skew 44.6 ps (estimated);
                  after repair setup -0.4 ps, hold +18.0 ps SS, +11.5 ps FF
   Global route   no overflow, 668,481 um; 1 fanout violation left for repair;
                  setup -0.5 ps, hold +17.5 ps SS, +11.7 ps FF
   Detail route   24,869 violations after the first pass, 0 after the last,
                  30.7 min on 12 threads
   ECO            1 slew driver, 3 setup cells to SLVT, 0 return-input delay cells,
                  52 hold cells to slower twins; no clock move and no net split,
                  so the routing ECO routed nothing. Extracted: setup -> +10.5 ps
                  SS, hold +6.4 ps FF
   =============  ==================================================================

Release 1.1's ECO still made four clock moves and 153 return-input swaps
(run V6); here the tree stage left no register on an inner net that the
ECO would move and no delay cell that drives a long return wire, and
repair bounded every fanout before routing.

2 Sign-off
==========

The command's verdict::

   SIGNOFF PASS tawny_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=73170 ... power_mw=46.496 ... setup_slack_ns=0.010504 hold_slack_ns=0.006507

.. table:: Timing at sign-off, worst slack (ps)

   ======  ==============  ===============  =============  ================
   Corner  Setup, func     Output setup     Hold           Output hold
   ======  ==============  ===============  =============  ================
   SS      +10.5           +12.9            +19.7          +90.7
   TT      +136.8          +180.5           +14.1          +60.8
   FF      +195.3          +268.1           +6.5           +42.5
   ======  ==============  ===============  =============  ================

Shift-mode setup is +127.5 ps at SS. The worst hold at FF, +6.5 ps, is the
scan input ``scan_in[5]`` to the scan pin of ``u_ref_capture.stale_q``,
timed in both modes. Sign-off's clock figures are a mean latency of
283.6 ps at SS and a skew of 55.1 ps, clock slew 38.4 ps at TT; static IR
drop 0.77% (5.37 mV on VSS); 81,532 placed cells, 12,714.6 um2; 523,372
um of wire and 852,528 vias; 0 router and 0 DRC violations; LVS, gate-level
runs 24 of 24, ``equiv`` and ``rtl`` (7 of 7) pass; mutants 90.0% and
75.0%, coverage 98.5% and 97.3%; goals ``synth_cells`` 73,170 (at most
78,300) and ``power_mw`` 46.5 (at most 48.2) pass.

The own checks all passed: scan shift through 16 chains with 0 wrong bits,
the four-state reset simulation, the RTL against the final netlist in 12 of
12 runs, utilization 47.86% of the frozen core, SLVT 13.7% (11,147 of
81,532), the Liberty models within 3.0 ps of the block at SS, TT and FF,
and the two-instance abutment with 20 ps between the clock pins (setup
+140.2 ps, hold +328.2 ps at SS; +491.2 and +155.5 ps at FF).
``make check-clock`` on the final database:

.. table:: Clock at sign-off, check-clock, extracted

   ======  ===================================  ===================
   Corner  Insertion                            Skew over the sinks
   ======  ===================================  ===================
   SS      320.3 ps at an SRAM write clock      55.7 ps
   FF      216.0 ps                             48.5 ps
   ======  ===================================  ===================

3 Power by unit
===============

``scripts/unit_power.py`` on the sign-off's per-instance power (the same
method as run A1) gives 34.496 mW of cells and SRAM pins, 46.496 mW with
the SRAMs' fixed allowance, against 38.743 and 50.743 mW for release 1.1.

.. table:: Power on the workload by unit, runs V6 and V7 (mW)

   ==================  ======  ======  ==================================
   Unit                V6      V7      Main change
   ==================  ======  ======  ==================================
   lanes (8)           10.473  8.154   filter sharing, fewer flip-flops
   clock tree          9.598   8.432   fewer sinks and buffers
   top level (SRAMs)   9.676   10.137  SRAM pins equal; port buffers
   row fetch           3.626   3.764   stage gates; decoded selects
   reference capture   2.876   2.430   slot table behind gates
   GMC warp            0.646   0.136   gated while no GMC job runs
   fetch generator     0.563   0.522
   reconstruction      0.546   0.434
   vector decoder      0.285   0.136   stored vectors behind a gate
   other units         0.454   0.351
   Total               38.743  34.496
   ==================  ======  ======  ==================================

Of the 15,292 flip-flops, 13,993 (92%) sit behind a clock gate, against 85%
in release 1.1. Clock power is 8.8 mW against 9.9 mW in sign-off's own
split.

4 Pins
======

``make compare-pins OLD_LEF=...`` compares the LEF view of release 1.1
(run V6) with this run's::

   old ...: tawny_mc, 152.01 x 193.05 um, 902 pins
   new build/views/tawny_mc.lef: tawny_mc, 152.01 x 193.05 um, 902 pins, 928 shapes
   compare_lef_pins: PASS, size and every pin's direction, use, layers and shapes equal

5 Margins against the aims
==========================

.. table:: Margins of releases 1.1 and 1.2

   ===========================  ============  ============  ============
   Figure                       Aim           Run V6        Run V7
   ===========================  ============  ============  ============
   Setup at SS, func            +10 ps        +3.8 ps       +10.5 ps
   Hold at FF                   +10 ps        +4.8 ps       +6.5 ps
   Clock insertion at SS        330 ps        341.4 ps      320.3 ps
   Clock skew at SS             70 ps         73.4 ps       55.7 ps
   ===========================  ============  ============  ============

Hold at FF misses its aim. The ECO's hold step swaps data-path cells to
slower twins of the same layout up to 10 ps. It lifted the worst endpoint
from -2.1 ps to +9.0 ps (extracted in the flow), but no swap on the path
from the scan input ``scan_in[5]`` to the scan pin of
``u_ref_capture.stale_q`` raised its slack (6.4 ps before and after, in
``5_4_eco.rpt``), and that path sets the figure at sign-off. More needs
delay cells placed by an ECO that changes the layout, which this release
does not do.

6 First attempt, run V7a
========================

The first release run (commit 05c8c64) was stopped in detailed routing.
Its tree stage gave an insertion of 351.8 ps at SS on estimated wire
(limit 350), set by the five row-flag bits of each reference capture bank,
which commit 96ea268 had moved behind the bank's load gate: they are
placed with the write address, 85 um from the staging words, and hung on
a 93 um leaf of that gate's tree. Its global route gave setup -4.0 ps and
hold +4.3 ps at FF. The row flags went back to the free-running clock
(commit ad9ac85), which gave the tree of this run.
