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

Detailed routing was the longest step. Its first pass ran at about
7 minutes for each tenth of the die on 8 threads and 24 GB::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 60% with 10244 violations.
       elapsed time = 00:28:04, memory = 24180.69 (MB).

The first pass ended with 17,868 violations, and the second pass started
with more (27,508 at its first tenth). The detailed route had not ended
when this record was written, so no DRC count, extracted timing or GDS
exists yet for this database; it also predates the scan-chain fix of
run F1.
