.. ===========================================================================
.. V5_signoff_release.rst  Release run after the routing ECO
.. ===========================================================================

##############################################
Run V5: make signoff with the routing ECO
##############################################

The routing ECO of run R3 (flow/eco_route.tcl) split the two high-fanout
nets that left run V4 open on ``electrical``, and was taken into the
route chain (commit 3e29b51). ``make signoff NUM_CORES=10
SIGNOFF_FLAGS=--record`` then ran in a clean clone of commit 5ce0c88,
laid out as CI lays it out, with its build folder on the results of that
ECO. No flow stage ran again. The pending row of ``electrical`` was taken
out before the run, since a row that no longer fails fails the run.

1 Routing ECO
=============

Incremental detailed routing of the split nets (8 threads, about 40
minutes, 29.8 GB) went through four passes::

   [INFO DRT-0199]   Number of violations = 131.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

The flow's extracted timing after the final stage was unchanged from run
V4 (+1.4 ps setup at SS, +3.3 ps hold at FF).

2 Verdict
=========

::

   SIGNOFF PASS tawny_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical`` passes (13 of 13 items), and every other check passes as
in run V4. The command and the own checks ran side by side in 25.0
minutes. ``signoff run --release`` then ran on the same clone, with its own
output folder, in 23.6 minutes::

   SIGNOFF PASS tawny_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Figures
=========

.. table:: Sign-off figures of run V5

   ======================================  ==================================
   Figure                                  Value
   ======================================  ==================================
   Setup at SS, func and shift             +1.4 ps, +151.1 ps
   Hold at SS, TT, FF                      +18.2, +11.7, +3.3 ps
   Clock latency, mean at SS               302.4 ps
   Clock skew, sign-off's measure          112.5 ps
   Clock slew at TT                        49.1 ps (60)
   Cells after synthesis, placed           86,995; 93,463
   Standard-cell area, utilization         13,996.7 um2, 57.2%
   Wire, vias                              560,651 um, 951,911
   Router and DRC violations               0, 0
   Power on the workload, clock, SRAMs     50.9 mW, 10.1 mW, 21.5 mW
   Static IR drop                          1.01% (7.05 mV)
   Coverage, lines and branches            98.6%, 97.4%
   Mutants caught, all and control         93.3%, 85.0%
   ======================================  ==================================

4 Own checks
============

Every own check passed but ``check-clock`` at SS, as in run V4:
scan shift (16 chains, 0 wrong bits), four-state reset, utilization,
SLVT share, ``rtl-miter`` (12 of 12 runs), the views, the Liberty check
(every arc within 2.9 ps at SS, TT and FF) and the two-instance check
(setup +159.5 ps and hold +318.7 ps at SS, setup +497.3 ps and hold
+150.5 ps at FF, at worst)::

   SS  FAIL  insertion  368.8 ps at u_sram_chroma_bwd.u_macro/wclk (350)
   SS  info  srams      295.3 to 368.8 ps over 16 clock pins
   SS  FAIL  skew       117.2 ps over 16292 sinks (80)
   FF  PASS  insertion  237.7 ps at u_row_fetch.g_lane\[7\].u_lane.in_gmc_fx\[0\]$_DFF_P_/CLK (350)
   FF  PASS  skew       76.7 ps over 16292 sinks (80)

The block is therefore not signed off: the command passes, and one own
check misses at SS, with its cause in run V4 and in ``signoff/pending``.
