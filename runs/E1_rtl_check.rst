.. ===========================================================================
.. E1_rtl_check.rst  Cause of the rtl check's differences
.. ===========================================================================

###################################################
Run E1: two bit selects that leave their vectors
###################################################

Runs V1 to V3 reported the final netlist different from the RTL in the
``rtl`` check of sign-off: 33 of 416 outputs (``req_data[8]`` and up),
5,956 of 16,677 registers and 8 of 1,168 SRAM inputs, while ``equiv``
proved the final netlist equal to the synthesised one and the testbench
passed on both. The pending row gave a tool fault as the reason. These
runs found the cause in the RTL.

1 Diagnosis
===========

The check was run alone (``signoff run --only rtl``) in a scratch
configuration on netlists synthesised by the flow's own script, three
threads a run. Its ``points.txt`` for the synthesised netlist of the
frozen RTL reads::

   unmatched outputs req_data[8]
   only in the RTL: req_data[8]
   differs registers u_gmc_warp.phase
   differs registers u_row_fetch.gmc_state
   only in the final netlist: u_gmc_warp.phase[2]
   only in the final netlist: u_row_fetch.gmc_state[2]

The check reads the RTL with four-state semantics and starts its proofs
from any register values, so a bit select whose index can leave its
vector reads X. A Yosys listing of the shift cells found two such
selects without a guard:

* ``multiplier[iteration]`` in the GMC warp: ``multiplier`` has 12 bits
  and ``iteration`` 4, so the values 12 to 15 read X. The X reaches the
  next state of ``phase``.
* ``bank_free[s3_bank]`` in the row fetch: 6 bits, a 3-bit bank number,
  so the codes 6 and 7 read X. The X reaches the next state of
  ``gmc_state`` through ``fire`` and ``seq_go``.

Synthesis recodes both state machines one-hot. The check cannot pair a
recoded state machine whose next state can be X, and once a recoded state
register differs it drops its second search, which pairs merged and
cloned registers, so the 33 ``req_data`` flip-flops that Yosys merged
into ``u_fetch_gen.win_open_data`` were left unpaired too. Verilator and
the netlist give these bits a plain value, which is why the testbench
and ``make rtl-miter`` passed.

The two causes suspected first were ruled out. Synthesis with the
SystemVerilog frontend (``SYNTH_HDL_FRONTEND = slang``) failed the same
way (33 outputs, 5,875 registers, 6 SRAM inputs). Registers without reset
were not the cause: with state machine recoding off and the original RTL,
every output and SRAM input passed.

2 Fix
=====

Both vectors are widened so that every index reads a defined bit:
``multiplier`` to 16 bits with zeros above bit 11, and ``bank_free`` to
8 bits with the two unused banks busy. The function is unchanged, since
``iteration`` stops at 11 and ``s3_bank`` takes the codes 0 to 5
(commit 04ed92d).

.. table:: rtl check on netlists of the flow's synthesis

   =====================  ========  =============  ==================  ======  =======
   RTL                    Outputs   Registers      SRAM inputs         Result  Time
   =====================  ========  =============  ==================  ======  =======
   frozen                 33 / 416  5,956 differ   8 / 1,168 differ    FAIL    421 s
   frozen, slang reader   33        5,875 differ   6 differ            FAIL    452 s
   frozen, no recoding    0         16 differ      0                   FAIL    428 s
   warp edit only         33        5,343 differ   8 differ            FAIL    400 s
   row fetch edit only    0         820 differ     0                   FAIL    511 s
   both edits             0         0              0                   PASS    471 s
   =====================  ========  =============  ==================  ======  =======

With both edits 16,581 of 16,624 registers were proved and the other 43
rest on 64 random runs of 20,000 cycles with no difference; a repeat run
gave the same. The ``design``, ``bench`` and ``coverage`` checks passed on
the patched RTL (``bench_mb_cycles`` 186). Synthesis gives 87,003 cells
in place of 87,157. The gate-level runs, mutants and the layout were not
run in these trials; the whole run after this change judges them.
