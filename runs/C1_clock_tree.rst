.. ===========================================================================
.. C1_clock_tree.rst  Clock tree and repair at SS and FF
.. ===========================================================================

#######################################
Run C1: clock tree and repair at SS, FF
#######################################

The placed database of run P2 was taken through the clock tree stage
(``make cts``, flow/cts.mk) on 8 threads. The stage swaps the 261 clock
gates to SLVT, estimates clock wire on M5, holds the 16 SRAM clock gates
off the tree, builds the tree from SLVT BUFx12f and BUFx8 buffers, hangs
the SRAM gates on the built tree, reads the functional SDC again with the
tree built and repairs setup at SS and hold at FF (12 ps hold margin).
Two trials were run, C1a and C1b.

1 Trial C1a
===========

The stock tree settings (clusters of 24 within 40 um) gave 142 ps of
spread over the clock pins at SS, from 256 to 398 ps, and the tree
builder split the root into a tree for the clock gates and one for the
registers::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 243 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2402 sinks.

Setup at SS read -264 ps before repair. Every path of the worst group
started at ``scan_en``, which the flow leaves free so that shift paths
get hold repair, and ended at the ``SE`` pins of the APB flip-flops under
the 943 ps bound between the clocks::

   u_apb_regs.snap_mb[3]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)  872.12 1136.18 -264.06 (VIOLATED)

Both sign-off modes hold ``scan_en`` by case analysis, so these paths
are never timed there. The SRAM gates of the first trial were also hung
on a buffer of the ``clk_apb`` tree, because the search did not look at
the root behind a candidate. The trial was stopped.

2 Fixes
=======

* The post-tree script now drops the paths from the ``scan_en`` port
  itself (a false path with its reason, in the flow only), keeping the
  shift paths through ``SI``.
* The SRAM gates are hung only on ungated buffers that follow the same
  clock port, within 80 um, choosing the one that clocks the SRAM pin
  closest to 22 ps ahead of the median flip-flop within 25 um.
* Three tree settings were compared on the placed database, without
  repair. Levels balanced across the clock gates with clusters of 16
  within 25 um gave the least spread (108 ps, against 126 ps without
  balancing and 126 ps with the larger clusters), so C1b used them.

3 Trial C1b
===========

The stage took 625 s, of which hold repair took about 6 minutes. The
repair's last lines::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12607 hold buffers.

The table compares the placed database with the stage's result, with
placement parasitics and the clock wire on M5.

.. table:: Timing and clock before and after C1b

   ================================  ===============  ===================  ===================
   Item                              P2 (placed)      C1b, before repair   C1b, after repair
   ================================  ===============  ===================  ===================
   Setup WNS at SS                   -45.5 ps, ideal  -83.5 ps             +0.3 ps
   Setup TNS at SS                   -337.5 ps        -5,705 ps            0
   Hold WNS at SS                    not run          -73.5 ps             +5.2 ps
   Hold WNS at FF                    not run          -70.4 ps             -19.8 ps
   Hold TNS at FF                    not run          -40,895 ps           -157.7 ps
   Hold endpoints failing at FF      not run          8,994                few, all SI pins
   Clock arrival at SS               ideal            262 to 384 ps        262 to 384 ps
   Clock arrival at FF               ideal            157 to 247 ps        157 to 247 ps
   Cells (no taps or SRAMs)          87,157           about 89,000         101,743
   SLVT share of cells               12.7%                                 10.1%
   ================================  ===============  ===================  ===================

The SRAM pins came out between 1 ps early and 56 ps late against their
targets at SS. The western four (luma forward) found no buffer within
80 um early enough and sit about 25 ps behind their neighbours, where
the plan wants 22 ps ahead.

4 Open points
=============

The tree misses both targets of the plan: the latest clock pin is
384 ps from the port at SS (limit 350 ps), and the spread over every
sink is 121 ps at SS and 90 ps at FF (limit 80 ps). The early sinks are
the clock gates' own registers near the trunk, and the late ones the
lane registers in the north-east, behind a clock gate each. The 12,607
hold buffers (5.8% of area) follow from that spread, since most of them
sit on shift paths between neighbouring chains' flip-flops of different
branches. A trunk and balanced taps of the project's own, with the gated
branches listed for the tree builder, is the next step.

The project's clock check (``make own-checks``) read the same database
with the same wire model. Its lines at SS::

   SS  FAIL  insertion  365.4 ps at u_row_fetch.g_lane\[5\].u_lane.dl_fy\[0\]$_DFF_P_/CLK (350)
   SS  info  earliest   161.7 ps at u_sram_chroma_bwd.u_write_gate.u_icg/CLK
   SS  info  leaves     80.0 ps of skew without the clock gates' own pins
   SS  FAIL  skew       203.6 ps over 16551 sinks (80)

At FF it gave 235.0 ps of insertion and 66.4 ps over the flip-flops and
SRAM pins. The earliest sinks are the SRAM gates' own clock pins, which
the search hangs high in the tree so that the pins behind them come
early. The scan shift, four-state, utilization and SLVT checks passed
(SLVT 10.1% of cells).
