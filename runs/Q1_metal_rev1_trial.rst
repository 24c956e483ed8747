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
