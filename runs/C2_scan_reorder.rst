.. ===========================================================================
.. C2_scan_reorder.rst  Scan chains reordered by clock arrival
.. ===========================================================================

############################################
Run C2: scan chains reordered after the tree
############################################

Run C1b needed 12,607 hold buffers, and most of them sat on scan inputs.
A census of its database before repair, at FF with the clock wire on M5,
found 8,759 endpoints under the 12 ps hold margin, 7,426 of them SI pins.
Placement stitches each chain as a path through a narrow column, so that
neighbours on a chain are close together but often hang on different
leaves of the tree, and a shift path with no logic is then launched early
and captured late.

1 Change
========

flow/scan_reorder.tcl now runs in the tree stage once the SDC is read
again, before hold repair. Each chain keeps its cells and both ends. Its
placement path is cut into segments of 64 cells, and within a segment the
cells are grouped by the net on their clock pin, the groups following one
another from the latest clock arrival to the earliest. The skew of a
shift path inside a segment then adds to its hold slack. The new order is
written to ``scan_chains_cts.txt`` beside the placement order, and
``make scan-shift-sim`` traces the chains from the netlist itself.

A trial on the C1b database before repair, with the FF libraries alone,
left 3,318 endpoints under the margin (2,051 SI pins). Almost all of the
SI pins left sit where the order passes from one clock net to the next
with less than 5 ps between their arrivals: the 5% derates act on the
branches below the common point of the two nets, so such a path still
loses about 12 ps.

2 Results
=========

The placement of commit b022220 (the same as run P2, -45.5 ps) was taken
through the tree stage on 8 threads (``make cts``, 9 minutes). The tree
itself is unchanged from C1b. The reorder's report gives, for chain 0::

   chain  0   1084 cells  captured over 5 ps after launch:   119 before,    14 after  largest lag   60.6 ps before,   60.3 ps after

and the repair's lines::

   [INFO RSZ-0046] Found 3331 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5812 hold buffers.

The table compares the two runs, with placement parasitics.

.. table:: Runs C1b and C2

   ================================  ===================  ===================
   Item                              C1b                  C2
   ================================  ===================  ===================
   Hold WNS, TNS at FF, before       -70.4, -40,895 ps    -70.4, -24,046 ps
   Hold endpoints repaired           8,994                3,331
   Hold buffers                      12,607               5,812
   Setup WNS at SS after repair      +0.3 ps              +0.2 ps
   Hold WNS at FF after repair       -19.8 ps             +11.6 ps
   Hold WNS at SS after repair       +5.2 ps              +22.7 ps
   Cells after repair, taps aside    101,743              94,951
   ================================  ===================  ===================

3 Open
======

The tree still misses its targets, with the same figures as C1b
(``make check-clock`` on this database)::

   SS  FAIL  insertion  365.4 ps at u_row_fetch.g_lane\[5\].u_lane.dl_fy\[0\]$_DFF_P_/CLK (350)
   SS  info  srams      285.4 to 363.9 ps over 16 clock pins
   SS  FAIL  skew       203.6 ps over 16551 sinks (80)

The four SRAM clock pins of the western luma pair are clocked 46 to 56 ps
after their targets, since no ungated buffer within 80 um is early enough.
The segment length was not varied: the number of clock-net changes along
a chain, and with it the hold buffers left, depends on the spread of each
clock net across the chain's column more than on the segment.

A trial on the database before repair, with the FF libraries alone and the
same reorder, compared hold repair with the platform's buffers and with
the HB delay cells freed (the flow bars every ``*xp*`` cell)::

   HB=0 hold cells: BUFx2_ASAP7_75t_R 5632      (area +2.6%)
   HB=1 hold cells: HB4xp67_ASAP7_75t_R 3373    (area +2.2%)

The delay cells would remove another 40% of the hold cells. They were not
used in this run.
