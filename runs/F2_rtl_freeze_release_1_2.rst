.. ===========================================================================
.. F2_rtl_freeze_release_1_2.rst  RTL freeze of release 1.2
.. ===========================================================================

#############################
F2: RTL freeze of release 1.2
#############################

The RTL of release 1.2 is frozen at commit 96ea268. It changed once since,
at commit ad9ac85, for the clock insertion of run V7a (run V7): the row
flags of the reference capture's banks went back to the free-running
clock, as in release 1.1. The freeze carries the area and
power recovery of the *Tawny-MC unit-level description*, section 5, after
the review of rows 26 to 34 of the *Tawny-MC design review*. The outline,
the pins, ``LANES`` = 8 and the clock are those of release 1.1.

1 Cells
=======

The flow's flat synthesis gives 73,498 cells against 86,995 for release
1.1 (run V6), 15.5% fewer, against the goal of at most 78,300. The
hierarchical counts (``make synth-units``) by unit are below. ABC's
mapping moves the count of an unchanged unit by up to about 100 cells from
one synthesis to the next, so small changes in the lower rows are noise.

.. table:: Cells and flip-flops by unit, hierarchical synthesis

   ======================  ======  ==============  ==============  ==========  ==========
   Unit                    Copies  Cells 1.1       Cells 1.2       Flops 1.1   Flops 1.2
   ======================  ======  ==============  ==============  ==========  ==========
   lane                    8       4,224 each      3,644 each      622 each    546 each
   row fetch               1       25,600          19,446          4,156       3,854
   GMC warp                1       11,508          8,535           1,786       1,491
   reference capture       1       6,091           5,875           1,772       1,772
   vector decoder          1       4,985           5,163           1,268       1,268
   fetch generator         1       4,479           4,537           1,066       1,066
   reconstruction          1       2,743           2,609           559         559
   command parser          1       2,068           2,010           536         536
   residual buffer         1       1,086           1,060           342         340
   APB registers           1       870             760             232         232
   clock gates                     261             286
   Total                           93,553          79,503          16,713      15,506
   ======================  ======  ==============  ==============  ==========  ==========

Single-module syntheses with the same mapping agree: the lane alone
went from 4,176 to 3,544 cells, the row fetch alone from 25,330 to about
16,000 with two position units (eight are frozen), the GMC warp from 11,508
to 8,698.

2 Function
==========

The locked bench passes its 12 runs with ``mb_cycles`` 186, and the
corner-case bench (``tb/tawny_mc_extra_tb.sv``, cases from
``model/gen_extra_cases.py``) its 9 runs. Release 1.1 fails the
corner-case run ``cr_right_edge`` with 16 errors in block 5 (review row
26); the fix is part of this freeze. The cycles of every locked run are
compared below.

.. table:: Core cycles of the locked runs

   ==============  =============  =============
   Run             Release 1.1    Release 1.2
   ==============  =============  =============
   workload        4,495          4,495
   mpeg2           2,601          2,575
   mpeg4           2,039          2,043
   gmc             146,449        146,527
   stalls          82,033         82,562
   barrier         9,777          9,784
   badfabric       3,389          3,375
   ==============  =============  =============

The gmc run takes 78 cycles more (0.05%), from the shared position units,
less the 4 cycles a setup that the shorter divider saves. The stalls run,
whose output back-pressure is random, takes 0.6% more; the run mixes GMC
and quarter-pel pictures, and the share of the job queue of 2 entries and
of the position units in it was not separated. No target covers either
run. Each of the recovered units was also checked on its own against
release 1.1: the row fetch's index function exhaustively over every legal
row, the GMC warp's widths by its own microcode model over 6.1 million
block rows of the whole field space and by running both RTL versions side
by side on 593 warps, the lane by running both versions side by side for
10 million cycles; each check was seen to fail on a planted fault.

Mutants are caught at 90.0% (27 of 30) and 75.0% (15 of 20) in control
logic, against the bars of 85% and 70% and 93.3% and 85.0% for release
1.1. Coverage is 98.5% of lines and 97.3% of branches. Five survivors are
those of release 1.1. Three are new: ``u_row_fetch.s2_log2s[2]`` stuck at
0, a bit that the lanes no longer read since their GMC filter works at
s = 16, and two mutants of ``row_odd`` of chroma slots in the reference
capture, which is only read for split luma windows. None of the three
changes an output; the command's prover could not run on either release
(it cannot model the reconstruction's output FIFO memory), so they stay
listed as survivors.

3 Outline
=========

The core stays at 149.850 x 190.890 um, frozen for release 1.1 at 53%
starting utilization (run F1). The floorplan and utilization checks hold
the core to that size and the starting utilization to at most 53% (review
row 32); each was seen to fail on a changed core size and a lower ceiling.
