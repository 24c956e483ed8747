.. ===========================================================================
.. M1_mutants.rst  Mutation runs of the bench and the survivors left
.. ===========================================================================

##########################
Run M1: mutants of the RTL
##########################

``signoff run signoff/tawny_mc.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic and runs the twelve bench runs on
each.

1 Figures
=========

The two mutation runs compare as below.

.. table:: Mutation runs

   ===========  ====================  =======================  =====================
   Commit       All modules           Control logic            Survivors
   ===========  ====================  =======================  =====================
   ec20476      26 of 30 (bar 26)     16 of 20 (bar 14)        8
   2b37c60      28 of 30              17 of 20                 5
   ===========  ====================  =======================  =====================

2 Survivors of ec20476 and the tests that answer them
=====================================================

Three survivors changed port behaviour that the specification defines,
and the bench now checks it:

* ``u_apb_regs.config_capture`` stuck at 1 let the core adopt the APB
  reset's ENABLE = 0 without a handshake. The apb_reset run holds the APB
  reset for 100 APB cycles and requires the core to keep taking commands.
* The reset synchronizer's bypass selected in functional mode let beats
  count at the edges around a core reset's release. The core_reset run
  now sends this instance's beats at the last edge in reset and the first
  after release and checks that neither is counted.
* A constant in the parser's count of vectors owed by a field macroblock
  of a field picture. The mpeg2 and mpeg4 runs clear ENABLE after the MB
  word of each kind of macroblock and require exactly the announced
  vectors to be taken.

3 Survivors left
================

These five were read against the RTL and found to change no port
behaviour, so no test was written for them:

* ``u_row_fetch.win_raddr`` bit cleared in the reset branch: the address is
  loaded whole before the read enable can rise again.
* Window table entry 13 loaded without ``win_open_valid``: the entry is
  loaded one cycle early, while no operation reads it.
* ``S_IDLE`` match stuck at 1 for ``walk_dir`` in the fetch generator: the
  value in other states is held, so the mutant is equivalent; the prover
  could not show it because of the design's memories.
* ``!vec_valid`` stuck at 1 in the parser's GMC setup offer: the state in
  which it matters cannot be reached.
* ``config_missing`` never cleared: the register file then repeats its
  configuration, and the specification sets no bound on the adoption of a
  new write that this could break.
