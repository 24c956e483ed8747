.. ===========================================================================
.. R1_routing.rst  Global and detailed routing of run C1b
.. ===========================================================================

##########################
Run R1: routing of run C1b
##########################

The database of run C1b was routed on M2 to M7 with the clock on M5 to
M7 (``make grt``, then ``make final``, flow/route.mk and flow/final.mk),
on 8 threads.

1 Global route
==============

Global routing found no overflow at the first pass, at 21.8% of the
derated tracks::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              644541        243533           37.78%             0 /  0 /  0
   M3              933587        377397           40.42%             0 /  0 /  0
   Total          3962824        862410           21.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 651992 um

The stage took 1,482 s: 664 s of pin access, 138 s of routing and 420 s
of repair at both corners, which added 22 setup and 112 hold buffers.
The table gives timing with global-route parasitics.

.. table:: Timing at global route

   ==============================  =================  =================
   Item                            C1b (placement)    R1, global route
   ==============================  =================  =================
   Setup WNS, TNS at SS            +0.3 ps, 0         -1.0 ps, -1.8 ps
   Hold WNS at SS                  +5.2 ps            +19.2 ps
   Hold WNS, TNS at FF             -19.8, -157.7 ps   +11.4 ps, 0
   Clock arrival at SS             262 to 384 ps      262 to 386 ps
   Clock arrival at FF             157 to 247 ps      154 to 247 ps
   Design area                     16,831 um2         16,879 um2
   ==============================  =================  =================

With no overflow and setup within 1 ps, detailed routing was started.

2 Detailed route
================

Detailed routing was the longest step by far. Pin access took about
11 minutes again, and the first pass 65 minutes on 8 threads at up to
28.9 GB. It ended with 27,508 violations, most of them on M2::

   [INFO DRT-0199]   Number of violations = 27508.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   Recheck             35      0   5443      0   3344      0    677      0    123
   Short                0      1   2343     82    781     29    149     34    123
   eolKeepOut           0      0   8307      0    822      0    399      0     79
   [INFO DRT-0267] cpu time = 08:17:32, elapsed time = 01:05:39, memory = 26980.82 (MB), peak = 28888.21 (MB)

The second pass covered a tenth of the die in about 11 minutes, so it
alone would take close to two hours. No routed database, DRC count,
extracted timing or GDS therefore exists from this run, and the database
also predates the scan-chain fix of run F1.

3 Diagnosis
===========

The violations sit where the cells are densest. Global routing counted
M2 and M3 at 38% and 40% of their derated tracks while M4 to M7 stayed
at 15% or less, so the detailed router had to fit most pin escapes and
short connections into M2 and M3 among 101,743 cells at 59% utilization.
Of those cells, 12,607 are hold buffers that follow from the tree's
spread of 121 ps (run C1b), mostly on shift paths between neighbouring
flip-flops of different branches.

The next routing run should therefore start from a tree with a smaller
spread, which removes most of the hold buffers, and should give global
routing a larger adjustment on M2 and M3 (0.5 in place of the
platform's 0.25) in PRE_GLOBAL_ROUTE_TCL, so that more wire moves to M4
and M5. The detailed route was stopped after 1 h 44 min, in its second
pass, since it could not end in useful time.

A trial of the second change alone, global routing of the C1b database
with adjustments of 0.5 on M2 and 0.4 on M3 (0.25 above), moved demand
as intended but overflowed on M6, where the power straps take a third of
the tracks::

   M2              427558        178056           41.64%             2 /  0 /  6
   M3              715594        311267           43.50%             0 /  0 /  0
   M6              475515         75475           15.87%             5 /  0 / 684
   Total          3527848        867379           24.59%            10 /  1 / 723

A second trial at 0.4 on M2 and 0.3 on M3 had no overflow, took 35 s
of routing in place of 138 s, and moved about 15% of the M2 demand and
10% of the M3 demand to M4 and M5::

   M2              501320        206666           41.22%             0 /  0 /  0
   M3              860824        340529           39.56%             0 /  0 /  0
   M4              717048        119508           16.67%             0 /  0 /  0
   M5              710216        123773           17.43%             0 /  0 /  0
   Total          3746840        864268           23.07%             0 /  0 /  0

flow/route.tcl now sets these adjustments. Their effect on detailed
routing has not been measured.

4 Not checked
=============

No detailed route, DRC, antenna or extracted timing exists for this
database. The whole sign-off run on the global-route database is
recorded in run V1.
