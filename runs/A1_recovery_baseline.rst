.. ===========================================================================
.. A1_recovery_baseline.rst  Cells and power of release 1.1 by unit
.. ===========================================================================

##############################################
Run A1: cells and power of release 1.1 by unit
##############################################

This run measures release 1.1 (commit c486519, run V6) by unit, as the
starting point of the area and power recovery of release 1.2
(*Tawny-MC unit-level description*, section 5).

1 Cells
=======

``make synth-units`` runs the flow's synthesis with the hierarchy kept
(``flow/synth_units.tcl``) and counts the cells of each module
(``scripts/unit_cells.py``). The RTL of commit c486519 gives 93,553 cells
with the hierarchy kept, against 86,995 from the flow's flat synthesis,
which optimizes across the units. The counts are best read as shares.

.. table:: Cells by unit, hierarchical synthesis of commit c486519

   ======================  ======  ========  ==========  ========
   Unit                    Copies  Cells     Flip-flops  Total
   ======================  ======  ========  ==========  ========
   lane                    8       4,224     622         33,792
   row fetch               1       25,600    4,156       25,600
   GMC warp                1       11,508    1,786       11,508
   reference capture       1       6,091     1,772       6,091
   vector decoder          1       4,985     1,268       4,985
   fetch generator         1       4,479     1,066       4,479
   reconstruction          1       2,743     559         2,743
   command parser          1       2,068     536         2,068
   residual buffer         1       1,086     342         1,086
   APB registers           1       870       232         870
   clock gates             261     1         0           261
   other                                                 70
   Total                                     16,713      93,553
   ======================  ======  ========  ==========  ========

2 Power
=======

``scripts/unit_power.py`` splits the power that sign-off's power check
computed for run V6 (TT, the workload's gate-level activity, per-instance
figures in its ``instances.tsv``) by unit and kind. Cells that synthesis
left without a unit name are given the unit of the registers in their
fan-out cone, or of their fan-in where the cone holds none; no cell is
left unattributed. The clock kind holds the tree, the clock gates and the
clock pins of the registers; the clock-pin share is calibrated on 2,117
registers whose data never moves. The SRAMs sit in the top level, where
they are instantiated. The table adds up to the sum of the per-instance
figures, 38.743 mW, and with sign-off's fixed allowance of 1.5 mW an SRAM
to 50.743 mW, the figure of run V6::

   sign-off power_mw                     50.743 mW, here 50.743
   sign-off clock_power_mw                9.929 mW, here 9.929
   sign-off macro_power_mw               21.468 mW, here 21.468

.. table:: Power on the workload by unit and kind, run V6 (mW)

   ==================  ======  ========  ======  =====  ======
   Unit                Clock   Register  Logic   SRAM   Total
   ==================  ======  ========  ======  =====  ======
   APB registers       0.037   0.001     0.002   0      0.040
   command parser      0.081   0.026     0.039   0      0.145
   vector decoder      0.220   0.014     0.051   0      0.285
   GMC warp            0.618   0.005     0.023   0      0.646
   fetch generator     0.541   0.009     0.014   0      0.563
   reference capture   0.862   0.486     1.528   0      2.876
   row fetch           1.328   0.719     1.579   0      3.626
   lanes (8)           2.702   2.021     5.750   0      10.473
   residual buffer     0.178   0.055     0.036   0      0.269
   reconstruction      0.127   0.080     0.339   0      0.546
   top level           0.064   0         0.144   9.468  9.676
   clock tree          9.598   0         0       0      9.598
   Total               16.356  3.415     9.504   9.468  38.743
   ==================  ======  ========  ======  =====  ======

Leakage is 1.3 mW of this at TT, 1.0 mW of it in the SRAMs. Of the tree's
9.6 mW, 5.05 mW lies above the clock gates and 4.55 mW below them. The
SRAM figure is the clock pins of the ports (8.28 mW), the other pins
(0.15 mW) and leakage; the wrappers gate each port's clock with its enable,
so it follows the number of accesses alone. Each luma bank was read about
90 times a macroblock and each chroma SRAM 54 times.

3 Clock gating
==============

Of the 16,429 flip-flops, 13,958 (85%) sit behind a clock gate. The other
2,471 are clocked from the root and draw 3.2 mW of the 6.4 mW of register
clock pins. 301 register groups are clocked nearly every cycle while their
data moves in under one cycle in ten, worth about 4.1 mW if each were gated
on its own changes (a first-order figure that leaves out the added gates).
The largest:

.. table:: Root-clocked registers with quiet data, run V6

   ===============================  ====  ===========================  ========
   Register                         Bits  Data changes a cycle         Saving
   ===============================  ====  ===========================  ========
   u_vector_decoder.pmv             112   0                            0.27 mW
   u_ref_capture.remaining          80    0.002                        0.15 mW
   u_ref_capture.offset             80    0.002                        0.14 mW
   u_row_fetch.out_meta             64    0.003                        0.12 mW
   u_gmc_warp operand, shift and    5 x   0 (no GMC job in the         0.55 mW
   position registers               48    workload)
   u_fetch_gen.slot_table           32    0                            0.08 mW
   ===============================  ====  ===========================  ========

The gates of row fetch stages 1 to 3 were open in 86% of the cycles,
against 78% in which the unit was busy, because their enable is high
whenever the pipeline is empty. Every other gate follows the valid of
its data.

4 Not measured
==============

The savings above are first-order estimates from average toggle rates.
Per-cycle idle periods of each unit were not measured.
