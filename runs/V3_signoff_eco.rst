.. ===========================================================================
.. V3_signoff_eco.rst  Whole sign-off run after the slew ECO
.. ===========================================================================

###################################
Run V3: sign-off after the slew ECO
###################################

``make NUM_CORES=12 signoff SIGNOFF_FLAGS=--record`` was run in a clean
clone of commit 782f474, with ``build/`` linked to the flow's folder. The
stages up to detailed routing came from their content stamps, the ECO
stage of that commit (flow/eco.tcl, 12 drivers swapped to SLVT) and the
final stage ran anew, then ``signoff run`` judged both modes at SS, TT
and FF, and the project's own checks ran on the final database. Its
verdict::

   SIGNOFF FAIL tawny_mc (not signed off): 21 passed; failed: routing, drc, lvs; open: rtl,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

1 Sign-off checks
=================

The table lists every check that did not pass, with the tool's lines.

.. table:: Checks that did not pass in run V3

   ===========  =================================================================
   Check        Result
   ===========  =================================================================
   electrical   open: 8 pins over the 320 ps transition limit at FF in both
                modes, worst 321.2 ps at ``_148162_/B``, all loads of
                ``place9263`` (BUFx10, SLVT); the 16 ``scan_out`` ports meet
                the chains' last flip-flops with no buffer between
   clocks       open: 66.4 ps of slew at TT at one clock pin,
                ``u_ref_capture.g_bank[0].row_slot[1]$_DFFE_PP_/CLK`` (60 ps)
   rtl          open, a tool row: merged and recoded registers left unpaired
   routing      fail: 29,458 rule violations in the database, among them
                20,022 Min_Area on M2, 1,258 on M3 and 4,846 Corner_Spacing
                on M3; "no wire has a patch: extract_parasitics drops them"
   lvs          fail: 16 wire shapes on M2 of the database missing from the
                GDS
   drc          fail: 17,028 V1.M2.EN.2, 1,056 M3.S.6, 177 M2.S.6 and 3 V1.S.3
                markers in the 64 windows of 320 that the deck ran on
   ===========  =================================================================

Every other check passed: placement, size, design, structure, grid,
bench, macros, coverage, mutants, crossings, equiv, parasitics, slack (45
of 45 items), corners, power, gatesim (24 of 24), IR drop, constrained,
exceptions, sdc and goals.

2 The ECO
=========

The ECO met what it was written for. Before it (run V2) 28 pins at SS
(worst 374.8 ps) and 20 at FF were over the limit; after it none at SS
and 8 at FF, 1.2 ps over.

Its database, however, fails the routing rules, DRC and LVS, where the
same routing without the ECO passed all three in run V2. The routing
check names the cause::

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO session extracted the database with OpenRCX to find the slew
misses and then wrote it, so the router's minimum-area patches and via
end-caps were lost everywhere, not only on the 12 swapped cells' nets.

The ECO stage was therefore taken out of the route chain (commit
a498103): the final stage takes the routed database of run R2 again, as
in run V2. flow/eco.tcl now chooses the swaps in one session and applies
them to a fresh copy of the routed database in a second, and ``make eco``
writes that copy to ``5_4_eco.odb`` alone. It goes back into the chain
once a whole run has judged it. Until then the slew misses of run V2
stand in ``signoff/pending``.

3 Own checks
============

``make own-checks`` ran on the final database of this run, with the
parasitics of the final stage. Its lines::

   scan_shift_sim: PASS
   simulation: PASS, 16 chains shifted 1341 cycles at 10 ns
   xstate_sim: PASS, 2000.0 ns after both resets
   rtl_miter: +test=gmc              PASS  146812 core and 27689 apb cycles compared, 0 mismatching port samples
   rtl_miter: PASS
   PASS  utilization  53.09% (53% within 1 point)
   SS  PASS  insertion  346.3 ps at u_sram_luma_fwd_top.u_macro/rclk (350)
   SS  info  leaves     75.4 ps of skew without the clock gates' own pins
   SS  FAIL  skew       193.2 ps over 16551 sinks (80)
   FF  PASS  insertion  222.3 ps at u_ref_capture.pass_data\[195\]$_DFF_P_/CLK (350)
   FF  info  leaves     58.0 ps of skew without the clock gates' own pins
   FF  FAIL  skew       120.4 ps over 16551 sinks (80)
   PASS  slvt 10437 of 95240 standard cells, 11.0% (28%)
   own-checks: FAIL: check-clock

With extracted parasitics the latest clock pin is 346.3 ps from the port
at SS, within the 350 ps limit that the placement estimate of run C2
missed (365.4 ps). The skew over every sink stays over its limit because
the clock gates' own clock pins sit high in the tree, up to 193 ps ahead
of the latest flip-flop; over the flip-flops and SRAM pins the spread is
75.4 ps at SS and 58.0 ps at FF. All 12 runs of the miter passed on the
final netlist. The run took 60 minutes in all: 5 for the final stage,
39 for ``signoff run`` and 14 for the own checks.

4 Figures
=========

.. table:: Figures of run V3

   ===================================  ===========================================
   Figure                               Value
   ===================================  ===========================================
   Setup slack at SS                    +10.3 ps (func), +176.3 ps (shift)
   Hold slack at SS, TT, FF             +22.4 ps, +10.6 ps, +2.8 ps
   Power on the sustained workload      50.7 mW
   Static IR drop                       0.88% (6.2 mV)
   Clock latency, skew (sign-off)       303 ps mean at SS, 67 ps
   Coverage, lines and branches         98.6%, 97.4%
   Mutants caught                       93.3%, 85.0% of the control set
   ===================================  ===========================================

The figures were written to runs/signoff.csv (``--record``). Timing,
power and IR drop equal those of run V2 within 0.1%, since the swaps
moved no cell and no wire.
