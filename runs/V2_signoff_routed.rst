.. ===========================================================================
.. V2_signoff_routed.rst  Whole sign-off run on the routed GDS
.. ===========================================================================

#######################################
Run V2: sign-off of the routed database
#######################################

``make NUM_CORES=12 signoff`` was run in a clean clone of commit 01b9441,
with ``build/`` linked to the flow's folder, so that every stage up to
detailed routing (runs C2 and R2) was taken from its content stamps and
the final stage (report, extraction, GDS) ran anew. ``signoff run``
judged both modes at SS, TT and FF in 35 minutes on 12 threads. Its
verdict::

   SIGNOFF FAIL tawny_mc (not signed off): 10 passed; failed: gatesim, crossings, grid,
   routing, power, ir, drc, lvs, corners, parasitics, slack, sdc, constrained, exceptions,
   record; open: rtl, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults

Every check that failed did so at one item only, the same for all::

   fail pending/*: nothing fails under the pending row tawny_mc:slack: remove the row

that is, the check itself passed and the row written for the global-route
database of run V1 no longer applied. The project's own checks started
after it and were stopped during the scan shift simulation, so that the
ECO stage below could take the database; they ran in full in run V3.

1 Results
=========

The table gives the figures of the report.

.. table:: Figures of run V2

   ===================================  ===========================================
   Figure                               Value
   ===================================  ===========================================
   Setup slack, SS, both modes          +10.3 ps (func), +176.3 ps (shift)
   Hold slack, SS, TT, FF               +22.4 ps, +10.6 ps, +2.8 ps (both modes)
   Routing                              0 router violations, no open or short
   DRC                                  0 violations in 64 of 320 windows
   LVS                                  every pin and port on its net
   Power on the sustained workload      50.7 mW (SRAMs 21.5 mW, clock 10.1 mW)
   Static IR drop                       0.88% (6.2 mV), 140 VDD and 126 VSS feeds
   Clock latency, skew (sign-off)       303 ps mean at SS, 67 ps
   Gate-level runs                      24 of 24 on the synthesised and final netlists
   Equivalence, final to synthesised    proved
   Cells placed, utilization            95,240, 57.2%
   Wire                                 521,386 um, 940,524 vias
   ===================================  ===========================================

The three open items:

* ``electrical``: 28 pins over the 320 ps transition limit at SS (worst
  374.8 ps at ``place9888/A``) and 20 at FF (worst 324.2 ps), on the
  return-bus copies from ``u_ref_capture.pass_data`` to the eight staging
  banks and on one enable net. Repair at global route had met them with
  estimated wire.
* ``clocks``: one clock pin at TT, 66.4 ps of slew at
  ``u_ref_capture.g_bank[0].row_slot[1]$_DFFE_PP_/CLK`` against 60 ps. The
  flow repairs the tree at SS and FF only.
* ``rtl``: a tool row (signoff/pending). The check leaves merged and
  recoded registers unpaired; ``make rtl-miter`` stands in.

2 ECO stage
===========

flow/eco.tcl now runs between detailed routing and the final stage. It
extracts the routed database with the platform's rules and swaps the
driver of every net over the slew limit to its SLVT twin, which shares
the layout, so that no cell moves and no wire changes. On this database::

   round 1: 48 pins over the slew limit
   round 2: 8 pins over the slew limit
   swapped 12 drivers, 8 pins over the limit left

The 8 pins left are loads of ``place9263`` (BUFx10, already SLVT) at FF,
which need a stronger driver or a split net and so a routing ECO.
