.. ===========================================================================
.. P1_first_placement.rst  First placement of the full RTL
.. ===========================================================================

###############################
Run P1: first placement at size
###############################

The full RTL (commit c926301 without its register-file read-data fix) was
taken through synthesis, scan insertion, floorplan, power grid and
placement on 8 threads in about 23 minutes.

1 Figures
=========

The run gave the figures below.

.. table:: P1 figures

   =====================================  ==========================
   Item                                   Value
   =====================================  ==========================
   Cells after synthesis                  85,367 (8 SRAMs included)
   Standard-cell area after synthesis     13,738 um2
   Flip-flops, scan flip-flops            16,295, 16,271 (SDFHx1)
   SLVT cells after synthesis             11.6%
   Die, from 53% utilization              152.5 x 193.6 um (1.269)
   Utilization, floorplan and placed      53.0%, 52.7%
   Placed setup WNS, TNS at SS            -177.4 ps, -7,551 ps
   =====================================  ==========================

2 Worst paths
=============

The timer's own lines for the three groups of failing endpoints::

   u_recon.mb_count[15]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  884.1 1061.5 -177.4 (VIOLATED)
   u_vector_decoder.pmv[3][1]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)  884.1  972.4  -88.4 (VIOLATED)
   u_ref_capture.g_bank[3].word1[37]$_DFF_P_/D   ... -61 ps with the flow's constraints

The macroblock counter took ``pix_ready``, which arrives 470 ps into the
cycle, straight into a 16-bit increment. The predictor path started at
``scan_mode`` (330 ps input budget), passed the reset synchronizer's bypass
multiplexer and fanned out through the synchronous reset of the vector
decoder; the flow's constraints left ``scan_mode`` free so that it would
time shift paths, which made this functional path look real. The capture
path ran from the registered tag through the slot match to the load
enable of each bank's staging, which drove about 107 loads through three
buffer levels (945 ps).

3 Fixes
=======

* The counter counts the registered transfer a cycle later.
* ``scan_mode`` is held at 0 by case analysis in the functional
  constraints of the flow as well as of sign-off. ``scan_en`` stays free in
  the flow, so that shift paths still get hold repair.
* The capture holds each beat whole and writes it a word a cycle, so the
  load enable drives only a clock gate instead of a 128-bit multiplexer.
  Drop and stale events are registered before they are counted.

Run P2 measures the result.

4 Not checked
=============

No timing repair ran at this stage, and no clock tree exists, so the
figures use ideal clocks. The placement regions of the plan were not
enforced as fences.
