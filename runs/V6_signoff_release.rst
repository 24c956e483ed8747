.. ===========================================================================
.. V6_signoff_release.rst  Release run after the clock balance
.. ===========================================================================

##############################################################
Run V6: make signoff with the balanced tree, every check passes
##############################################################

Run C4 changed the tree stage (delay buffers that overshoot taken out,
SRAM clock gates on leaf nets) and the ECO on the routed database
(registers on inner tree nets moved to leaf nets, setup by SLVT twins,
return-input delay cells that drive long wires swapped to faster twins).
``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` then ran in a clean
clone of commit c486519, laid out as CI lays it out, with its build
folder on the results of run C4: the placement of run V5 (its inputs
unchanged), the tree stage on 8 threads, and global routing, detailed
routing and the ECO stages on 12. No flow stage ran again. The ``clock_skew`` row was
taken out of ``signoff/pending`` before the run (commit dae47d6), which
leaves the list empty.

1 Verdict
=========

::

   SIGNOFF PASS tawny_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: PASS

The command and the own checks ran side by side in 23.4 minutes. Every
own check passed. ``signoff run --release`` then ran on the same clone,
with its own output folder, in 23.3 minutes::

   SIGNOFF PASS tawny_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Figures
=========

.. table:: Sign-off figures of run V6 (run V5 beside them)

   ======================================  ========================  ========================
   Figure                                  V6                        V5
   ======================================  ========================  ========================
   Setup at SS, func and shift             +3.8 ps, +141.5 ps        +1.4 ps, +151.1 ps
   Hold at SS, TT, FF                      +23.7, +16.1, +4.8 ps     +18.2, +11.7, +3.3 ps
   Clock latency, mean at SS               288.4 ps                  302.4 ps
   Clock skew, sign-off's measure          71.1 ps                   112.5 ps
   Clock slew at TT                        44.8 ps (60)              49.1 ps
   Cells after synthesis, placed           86,995; 93,944            86,995; 93,463
   Standard-cell area, utilization         14,031.0 um2, 57.4%       13,996.7 um2, 57.2%
   Wire, vias                              559,606 um, 955,249       560,651 um, 951,911
   Router and DRC violations               0, 0                      0, 0
   Power on the workload, clock, SRAMs     50.7 mW, 9.9 mW, 21.5 mW  50.9 mW, 10.1 mW, 21.5 mW
   Static IR drop                          1.22% (8.52 mV)           1.01% (7.05 mV)
   Coverage, lines and branches            98.6%, 97.4%              98.6%, 97.4%
   Mutants caught, all and control         93.3%, 85.0%              93.3%, 85.0%
   ======================================  ========================  ========================

3 Own checks
============

``make check-clock`` (extracted, no derate)::

   SS  PASS  insertion  341.4 ps at u_ref_capture.g_bank\[0\].word2\[38\]$_DFF_P_/CLK (350)
   SS  info  earliest   268.0 ps at u_row_fetch.g_lane\[1\].u_lane.in_taps\[58\]$_DFF_P_/CLK
   SS  info  srams      284.2 to 329.7 ps over 16 clock pins
   SS  PASS  skew       73.4 ps over 16292 sinks (80)
   FF  PASS  insertion  234.2 ps at u_ref_capture.g_bank\[0\].word2\[38\]$_DFF_P_/CLK (350)
   FF  PASS  skew       59.1 ps over 16292 sinks (80)

The two-instance check, 20 ps between the clock pins, worst of the east
clock late and early::

   SS  PASS  setup -20  worst slack 73.0 ps at u_east/ref_in_data[97], 265 of 265 bits timed
   SS  PASS  hold +20   worst slack 388.8 ps at u_east/ref_in_data[236], 265 of 265 bits timed
   FF  PASS  setup -20  worst slack 461.9 ps at u_east/ref_in_data[103], 265 of 265 bits timed
   FF  PASS  hold +20   worst slack 188.1 ps at u_east/ref_in_data[236], 265 of 265 bits timed

The Liberty check found every setup, hold and clock-to-output arc within
3.0 ps of the block at SS, TT and FF. Scan shift (16 chains, 0 wrong
bits), the four-state reset simulation, utilization (53.07%), the SLVT
share (9,665 of 93,944 cells, 10.3%), the views and ``rtl-miter`` (12 of
12 runs) passed as well.

4 What is thin
==============

- Insertion at SS has 8.6 ps of margin and skew 6.6 ps; the latest
  registers sit three buffer levels below ``u_ref_capture``'s bank gates,
  with no delay buffer above them to take out (run C4).
- Hold at FF is +4.8 ps after the ECO's margin of 3 ps, setup at SS
  +3.8 ps after one SLVT swap.
- The clock moves and the return-input swaps are chosen on the routed
  layout; the tree stage still leaves registers on inner nets and still
  sizes return-input delay cells on estimated wire.
