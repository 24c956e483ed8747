.. ===========================================================================
.. Q1_metal_rev1_trial.rst  Metal revision 1 on the database of run V8
.. ===========================================================================

##################################################
Run Q1: metal revision 1 on the database of run V8
##################################################

The metal-only stage was run for metal revision 1 (``eco/metal_rev1``,
bit 0 of the METAL field moved to its TIEHIx1 cell) on the routed
database of run V8. That database is release 1.3's candidate but is not
signed off (run V8), so this run tries the stage and does not qualify it:
the qualification needs the signed-off database of release 1.3.

A clean clone had the final database of run V8, its SDC and its scan
chain list copied into ``build/flow/results/``, where the ``[frozen]``
table of ``signoff/tawny_mc_metal_rev1.toml`` and ``METAL_BASE`` expect
the base. ``make metal`` then ran in ``build/metal``.

1 Attempts
==========

``metal-sources`` applied the two patches, and ``metal-synth``
synthesized the patched RTL with ``METAL_REVISION`` = 1 for ``equiv``.

The first attempt of ``metal-eco`` (commit 4993535, 4 threads) made the
change (``Metal ECO: u_apb_regs.u_metal_bit_0 to high,
u_apb_regs.metal_revision\[0\] with 1 loads``), checked that no cell had
changed, and stopped in detailed routing after about 40 minutes::

   [ERROR DRT-1231] Pin u_apb_regs.snap_stale\[1\]$_SDFF_PN0_/SE does not have access point

The pin is on ``net9842`` of the scan enable tree, which the change does
not touch. The stage now lists the nets of such pins and runs again with
their wires removed as well (review row 44). The second attempt (commit
711f4c8 with the fix of the following commit, 12 threads) was started by
hand with ``net9842`` in that list, as the stage's second attempt would
have it, and got past pin access: ``Metal ECO: 1 untouched nets routed
again for pin access``, 27 routing violations after the first pass.
It routed with 0 violations in four passes (27, then 6, then none) and
wrote its database::

   Metal ECO: u_apb_regs.metal_revision\[0\]             2 pins
   Metal ECO: 195203 cells unchanged, 1 nets changed, no violation

The stage's own list of other rerouted nets named 81,953 nets as
neighbours. It compares each net's wire by its id, length and segment
count, and the router writes every wire back, so that list cannot tell a
rerouted neighbour from an untouched one. Sign-off's ``frozen`` check
counts 2 rerouted nets (below). The list is to be replaced by a
comparison of the wires' shapes.

2 Sign-off
==========

``make metal-signoff`` (12 threads) then wrote the final report, the GDS
and the views of the change, and ran ``signoff run
signoff/tawny_mc_metal_rev1.toml`` with the metal stage's own checks::

   SIGNOFF FAIL tawny_mc-metal_rev1 (not signed off): 27 passed;
       failed: frozen, clocks, record

.. table:: Sign-off of metal revision 1 on run V8's database

   ==========  ==============================================================
   Check       Outcome
   ==========  ==============================================================
   bench       16 of 16, the bench expecting METAL = 1
   equiv       6 of 6 against the synthesis of the patched RTL
   rtl         7 of 7 against the patched RTL
   lvs, drc    pass, pass; routing 6 of 6 with 0 violations
   gatesim     24 of 24
   clocks      fail: ``u_fetch_gen.quiet_count[11]`` 52.1 ps from the port
               registers' mean at SS, as in run V8, whose tree the change
               keeps
   frozen      fail: 11 layer items, the configuration's fault (below)
   record      fail: ``runs/signoff.csv`` has no row for
               ``tawny_mc-metal_rev1``
   ==========  ==============================================================

The configuration listed M1 to M7 and V1 to V6 under ``[frozen]
layers``, which holds the layers listed unchanged (``signoff help
logic``), so the check failed on the two rerouted nets, for example
``layer/M1: 2 changes: net9842 (VIA12 new at 34.893 3.861),
u_apb_regs.metal_revision[0] (VIA12 new at 8.109 4.779)``. The layers
that must not change are those above M7, and the configuration now lists
M8, M9, V7 and V8 (review row 45). ``signoff run --only frozen`` with the
corrected configuration and an output folder of its own then passed::

   PASS  frozen       8 of 8 items passed, 271 s

``base_layers``, ``pins``, ``pin_order``, ``outline`` and the four upper
layers show 0 changes, and the check's figures are ``cells_added`` 0,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 2 and
``cells_removed`` 1. The stage's own list of the 195,203 cells, with
master, place and orientation, is unchanged, so the removed cell is
taken to be the TIELOx1 of bit 0, which now drives no net; that reading
was not checked further.

The metal stage's own checks passed apart from ``check-clock``, which
fails on run V8's skew (88.4 ps at SS): scan shift through 16 chains,
the four-state reset simulation, SLVT, and the views with the Liberty
and abutment checks.

3 Outcome
=========

On run V8's database, the stage made metal revision 1 with only two nets
rewired, the layout's cells and base layers unchanged, and LVS, DRC,
``equiv`` and the bench at revision 1 passing. The qualification that
release 1.3 needs stays open: a whole sign-off run with ``SIGNOFF PASS``
on the signed-off database of release 1.3, with the corrected
configuration and a ``runs/signoff.csv`` row for the change recorded by
``--record``.
