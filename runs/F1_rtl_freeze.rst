.. ===========================================================================
.. F1_rtl_freeze.rst  RTL freeze and the final outline
.. ===========================================================================

##########################
F1: RTL freeze and outline
##########################

The RTL is frozen at commit ec20476, the last commit that changed
``rtl/``. Its bench passes all twelve runs, mutants are caught at 28 of
30 and 17 of 20 and coverage passes its bars (run M1), and the clock tree
stage (C1b) closes setup at SS after repair. From this freeze on, an RTL
change needs a reason from a report, a review or a failing test, and the
record of the run that asked for it.

1 Outline
=========

The outline is the one that run P2 derived from 53% starting
utilization, counting the standard cells of the scan netlist (12,915 um2)
and the eight SRAMs (2,247 um2) over the core area. The flow fixes it from
this freeze on (``TMC_CORE_SIZE`` in flow/floorplan.mk), so that later
changes of the cell count no longer move it.

.. table:: Final outline

   ==========================  ======================
   Item                        Value
   ==========================  ======================
   Die width                   152.010 um
   Die height                  193.050 um
   Die area                    29,345.5 um2
   Height over width           1.270
   Core                        149.850 x 190.890 um
   Core margin                 1.08 um on each side
   Utilization at floorplan    53.0%
   ==========================  ======================

The outline is larger than the plan's estimate of 122 x 155 um because the
cell count is larger (87,157 cells against 50,000; runs S1 and P2).

2 Scan chain end
================

The freeze commit also corrects the scan stitching. In runs P2 and C1,
chain 2 ended on ``u_apb_regs.u_config_sync_core.stage_first[0]``, the
first stage of a synchronizer, which sign-off's crossing check rejects.
The synchronizer's synchronous reset puts a gate ahead of its D input, so
the stitcher's test for a flip-flop fed from the other clock missed it.
The stitcher and the floorplan check now also recognize the first stages
by the register name of ``tmc_sync`` and ``tmc_reset_sync``. The check
fails on the P2 database::

   FAIL  chain_2  1085 cells on clk_core ends on synchronizer first stage u_apb_regs.u_config_sync_core.stage_first\[0\]$_SDFF_PN0_

A rebuild from a clean clone at this commit, through placement, passed
all checks with chain 2 ending on ``stage_second[0]``. The routed
database of run R1 predates the fix; the next whole run rebuilds it.
