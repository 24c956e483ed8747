.. ===========================================================================
.. V4_signoff_release_candidate.rst  Whole sign-off of the run R3 layout
.. ===========================================================================

######################################################
Run V4: make signoff on the layout of runs P3 to R3
######################################################

``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` ran in a clean clone
of commit 58ccee2, laid out beside the project's locked limits as CI lays
it out (so ``lock`` was judged), with its build folder on the results of
runs P3, C3 and R3. No flow stage ran again. The command and the own
checks ran side by side in 25.5 minutes.

1 Verdict
=========

::

   SIGNOFF OPEN tawny_mc (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` passes for the first time (7 of 7 items, 1,511 s), after the
RTL change of run E1, and so do ``clocks`` (16 of 16) and ``slack`` (45
of 45) after the hold ECO of run R3. ``electrical`` is the one open item::

   fail slew/func/SS: 24 pins over; worst u_row_fetch.g_table[6].entry[19]$_DFF_P_/SE 0.3247 ns (at most 0.32)
   fail slew/func/TT: 22 pins over; worst u_row_fetch.g_table[6].entry[19]$_DFF_P_/SE 0.3315 ns (at most 0.32)
   fail slew/func/FF: 40 pins over; worst u_row_fetch.g_table[6].entry[19]$_DFF_P_/SE 0.3507 ns (at most 0.32)

These are the loads of the two high-fanout repair buffers of run R3, now
SLVT. The buffer of each ``scan_out`` port, which run V2 lacked, is in
place: the port check of ``electrical`` passes.

2 Figures
=========

.. table:: Sign-off figures of run V4

   ======================================  ==================================
   Figure                                  Value
   ======================================  ==================================
   Setup at SS, func and shift             +1.4 ps, +151.1 ps
   Hold at SS, TT, FF                      +18.3, +11.8, +3.3 ps
   Clock latency, mean at SS               302.4 ps
   Clock skew, sign-off's measure          112.5 ps
   Clock slew at TT                        49.1 ps (60)
   Cells after synthesis, placed           86,995; 93,455
   Standard-cell area, utilization         13,995.5 um2, 57.2%
   Wire, vias                              560,591 um, 951,826
   Router and DRC violations               0, 0
   Power on the workload, clock, SRAMs     50.9 mW, 10.1 mW, 21.5 mW
   Static IR drop                          1.01% (7.05 mV)
   Coverage, lines and branches            98.6%, 97.4%
   Mutants caught, all and control         93.3%, 85.0%
   ======================================  ==================================

3 Own checks
============

Every own check passed but ``check-clock``:

* ``scan-shift-sim``: 16 chains shifted, 0 wrong bits.
* ``xstate-sim``, ``check-utilization``, ``check-slvt``: pass.
* ``rtl-miter``: 12 of 12 runs, no mismatching port sample.
* ``views`` and ``check-liberty``: every boundary arc within 2.9 ps at
  SS, TT and FF (clock-to-output was 95.2 ps off in run V3), since the
  output buffers sit at their pins and no output shares a net with a
  scan output.
* ``check-abutment``: setup +199.6 / +159.6 ps and hold +318.7 / +358.7
  ps at SS, setup +537.4 / +497.4 ps and hold +150.5 / +190.5 ps at FF,
  the east instance's clock 20 ps late and early.
* ``check-clock``: FF passes (insertion 237.7 ps, skew 76.7 ps over the
  sinks). SS fails::

     SS  FAIL  insertion  368.7 ps at u_sram_chroma_bwd.u_macro/wclk (350)
     SS  info  srams      295.3 to 368.7 ps over 16 clock pins
     SS  FAIL  skew       117.2 ps over 16292 sinks (80)

  The latest sink is an SRAM clock pin, which the plan clocks about
  22 ps ahead of its neighbours. The SRAM clock gates, sized to ICGx3
  for the slew limit (run C3), were hung on tree nets up to 80 um away,
  whose wire the tree stage's estimate undercounts, and the clock port's
  BUFx4 driver, which the specification sets, adds 44 ps at SS.
