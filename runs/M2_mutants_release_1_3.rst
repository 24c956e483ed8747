.. ===========================================================================
.. M2_mutants_release_1_3.rst  Survivors of run V7 answered for release 1.3
.. ===========================================================================

############################################
Run M2: survivors of run V7's mutation check
############################################

Run V7's mutation check left eight survivors, three of the draw over all
modules and five of the control draw (caught 90.0% and 75.0%). Each was
rebuilt by hand as a one-line edit in a copy of release 1.3's RTL. The
mutated files are those of release 1.2, apart from ``tmc_apb_regs.v``,
where the ``config_missing`` block moved down by 29 lines. Both benches
were built with Verilator as the sign-off command builds them, and every
run of the locked bench (12) and of the corner-case bench (9) was played
on each copy. The unmutated RTL passes all 21.

1 Outcome
=========

None of the eight changes what the interface specification defines at the
ports, so no test was added. The outcome of each is listed below.

.. table:: Survivors of run V7

   =============  ========================================================  ============  ========
   Mutant         Place and change                                          At the ports  21 runs
   =============  ========================================================  ============  ========
   93, control    ``tmc_fetch_gen.v:668``, case match ``S_IDLE`` stuck at   Equivalent    All pass
                  1 for ``walk_dir``
   95, control    ``tmc_ref_capture.v:197``, ``row_odd`` of slot 12         Not reached   All pass
                  inverted
   102, control   ``tmc_cmd_parser.v:456``, ``!vec_valid`` stuck at 1 in    Not reached   All pass
                  the set term of ``gmc_setup_valid``
   105, control   ``tmc_apb_regs.v:332``, ``config_missing`` never cleared  Latency only  All pass
   108, control   ``tmc_ref_capture.v:204``, ``taken`` of slot 5 stuck at   Not reached   All pass
                  0 for ``row_odd``
   5, all         ``tmc_row_fetch.v:658``, ``win_raddr[33]`` cleared in     Not reached   All pass
                  reset
   24, all        ``tmc_row_fetch.v:505``, ``s2_log2s[2]`` stuck at 0       Not reached   All pass
   27, all        ``tmc_row_fetch.v:138``, entry 13's gate enable without   Not reached   All pass
                  ``win_open_valid``
   =============  ========================================================  ============  ========

As a check of the method, a second copy of mutant 93 in which the
``S_IDLE`` arm wins over the ``S_TRANSFER`` arm fails 10 of the 21 runs
(watchdog in workload and core_reset, stalls in eight others), so the
benches do see ``walk_dir``.

2 Why no test reaches them
==========================

**93.** ``mb_start`` already holds ``state == S_IDLE``, so outside
``S_IDLE`` that arm holds ``walk_dir``, which is also the default. The
only other arm that sets it is that of ``S_TRANSFER``, which wins in the
mutant as in the design.

**95 and 108.** ``row_odd`` is read only under ``split``. Slots 12 and 5
are chroma slots, and every open of a chroma slot loads ``split`` with 0,
as the interface specification stores a chroma window in one bank. A probe
on ``taken & split`` in a chroma slot printed nothing in the 21 runs, and
the same probe on luma slots printed 4,148 times in the gmc run.

**102.** The set term differs only at an edge with ``setup_due``,
``vec_valid`` and ``decoder_idle`` all high. A word waiting in
``vec_valid`` while ``setup_due`` is high arrived while the decoder was
busy, and the decoder returns to its header state through ``S_EMIT`` with
``mbd_valid`` set, so ``decoder_idle`` is low at the first edge that could
take the word. A probe on the condition printed nothing in the 21 runs;
without ``vec_valid`` in it, it printed 14 times in the gmc run.

**105.** With ``config_missing`` stuck high the core keeps requesting its
configuration, and the register file sends ``CTRL`` and ``RETURN_QUIET``
again and again with their current values. A write can then wait one
handshake longer before the core adopts it. The specification bounds that
latency nowhere, so a test would need a figure of its own. The cost is
power in the two synchronizers and the holding registers.

**5.** Bank 4's field of ``win_raddr`` is read only by that bank's SRAM,
whose read clock is gated by its read enable. After reset the read enable
rises only in the branch that loads the whole address, so the reset value
of bit 33 is never used.

**24.** ``s2_log2s`` reaches the lane as ``gmc_log2s``, and the lane uses
bits 1 and 0 alone (a log2 s of 4 gives the same scale as 0). Bit 2 has
no reader.

**27.** Entry 13's inputs change only when a window is issued, which needs
the slot free, that is, every row of its old window read. The table is
read at stage 1 of the row pipeline, before the slot's release leaves
stage 3. Without ``win_open_valid`` the entry loads the new window's
record early, while nothing reads the slot, and loads the same record
again at the transfer. The only effect is the clock gate's activity.

3 What was not run
==================

The sign-off command's mutation check draws its own mutants and was not
run on these copies; its figures for release 1.3 are those of the release
run. The reasons above come from the RTL's structure, the 21 runs and the
probes, and are not formal proofs.
