.. ===========================================================================
.. P2_placement_after_fixes.rst  Placement after the first RTL timing fixes
.. ===========================================================================

########################################
Run P2: placement after the timing fixes
########################################

The RTL of commit ec20476, with the fixes that run P1 called for, was taken
from synthesis through detailed placement on 8 threads.

1 Figures
=========

The table compares the two placements.

.. table:: P1 and P2

   ==================================  =================  =================
   Item                                P1                 P2
   ==================================  =================  =================
   Cells after synthesis               85,367             87,157
   Standard-cell area                  13,738 um2         13,900 um2
   SLVT cells after synthesis          11.6%              12.7%
   Die                                 152.5 x 193.6 um   152.0 x 193.1 um
   Utilization at the floorplan        53.0%              53.0%
   Setup WNS at SS, placed             -177.4 ps          -45.5 ps
   Setup TNS at SS, placed             -7,551 ps          -337.5 ps
   ==================================  =================  =================

The placed timing is within the target of about 5% of the period (-47 ps),
with scan flip-flops, clock gates, 5% derates and the 30 ps uncertainty,
before any timing repair and with ideal clocks.

2 Worst paths
=============

The timer's lines for the worst endpoints::

   u_ref_capture.g_bank[3].address[5]$_DFFE_PP_/D  889.4  934.9  -45.5 (VIOLATED)
   u_ref_capture.g_bank[3].row_slot[0]$_DFFE_PP_/D 889.3  932.4  -43.2 (VIOLATED)
   u_ref_capture.remaining[4][4]$_SDFFE_PN0P_/D    883.5  904.8  -21.3 (VIOLATED)
   u_row_fetch.g_lane[2].u_lane.sample[7]$_DFF_P_/D 884.0 904.1  -20.1 (VIOLATED)

All but one start at the registered return tag and run through the slot
match to the staging address, the slot row counters and the broken flags
of the slot table. These registers sit near the SRAM row while the tag
register sits at the return band's mid-width, so wire adds to the match
logic. The lane path is the last rounding stage of one lane. Timing repair
after the clock tree is expected to recover these few picoseconds; if it
does not, the tag match gets a register stage of its own.

3 Checks
========

``make check-floorplan`` passed all 58 checks (utilization 53.0%, SRAM
pairs and orientations, keep-outs, pin edges, the 265 return bits at equal
y on both edges, routing layers, 16 chains covering all 16,425 scan cells,
chain 15 on ``clk_apb``). ``signoff run --early`` on the placed database
gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passing.

4 Not checked
=============

No clock tree, routing or parasitic extraction exists yet, and the hold
corner was not timed.
