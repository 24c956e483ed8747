.. ===========================================================================
.. C3_clock_slew_hold_cells.rst  Clock slew, insertion and hold cells
.. ===========================================================================

###############################################################
Run C3: clock slew by construction, insertion, hold delay cells
###############################################################

Run V2 failed the ``clocks`` check at one clock pin (66.4 ps at TT against
60 ps), the flow repairing the tree at SS and FF only. Insertion was
346.3 ps at SS against 350 ps, so any change of placement could break
it, and hold repair took 5,812 cells (run C2).

1 Clock slew
============

Sign-off holds every clock pin to 60 ps at TT, a corner the flow does not
load. The tree's cells switch 1.4 to 1.5 times slower at SS than at TT
(ICGx1 SLVT: 117 against 78 ps into the same load), so the tree stage now
sizes up each driver whose clock pins see more than 75 ps at SS, in up to
three rounds (flow/cts_post.tcl).

The first run of that loop compared the slew property, which OpenSTA
gives in the user's unit (ps), with a limit in seconds, flagged every
driver and sized 3,492 tree buffers up to BUFx24. It was stopped and
discarded. The second showed the real cause::

   Clock slew round 1: worst 206.1 ps at SS at u_sram_luma_bwd_top.u_macro/wclk, 18 drivers over 75 ps
   Clock slew round 3: worst 101.0 ps at SS at u_sram_chroma_bwd.u_write_gate.u_icg/CLK, 1 drivers over 75 ps

The 16 SRAM clock gates were ICGx1, which gives 206 ps at an SRAM clock
pin, and the choice of tree net for each gate measured its arrival only.
Five gates hung on one level-3 net (``clknet_3_0__leaf_clk_core``, up to
80 um of wire each), whose driver was already BUFx24. The gates now take
ICGx3 before they are hung, and a net that the gate would take past the
limit at any of its loads is chosen only where no other is near::

   Clock slew round 1: worst 95.2 ps at SS at u_sram_luma_bwd_bot.u_read_gate.u_icg/CLK, 1 drivers over 75 ps
   Clock slew round 3: worst 73.9 ps at SS at u_sram_luma_bwd_top.u_macro/wclk, 0 drivers over 75 ps
   Clock slew: 2 tree drivers sized up

2 Insertion
===========

The clock path to the latest sink showed 43.8 ps at SS between the
``clk_core`` port and the first buffer: the SDC gives every input,
clocks included, a BUFx4 driving cell, and its delay joins every clock
arrival. A trial gave the clock ports a 30 ps transition in place of the
driving cell (commit 8a830af), and the latest sink of the same tree moved
from 378 to 345 ps (estimated, clock wire on M5). Sign-off's ``sdc``
check then failed in CI::

   fail driver/func: clk_apb, clk_core: no set_driving_cell for both edges, min and max

and with a BUFx8 SLVT driver on the clocks::

   fail driver/func: clk_apb, clk_core: driven by BUFx8_ASAP7_75t_SL, and the specification has BUFx4_ASAP7_75t_R

The specification's driver is BUFx4_ASAP7_75t_R on every input, clocks
too, so the change was reverted (commit c98ecdb) and insertion is judged
with that driver. The placement and tree of this run had been built
under the trial SDC. Placement runs with ideal clocks, where the clock
port's driver plays no part, so the placed database was kept, the SDC
copies in the build were set to the reverted constraints and the tree was
built again. A clean checkout of c98ecdb placed in a folder of its own,
on the same 8 threads, checks that the placed database is the one a clean
build gives (section 4).

A trial with larger sink clusters (24 sinks, 35 um) gave 348.1 ps
against 326.1 ps for the stock 16 sinks and 25 um on the same placement
(both without the port's driver), so the clusters stay.

3 Hold cells
============

Hold repair may now take the HB4xp67 delay cells (freed for the hold step
only). Census of the cells that hold repair added, classed by the pin at
the end of each chain of cells, on the frozen RTL:

.. table:: Hold cells after the tree

   ====================================  ======  ======  ==========  ======
   Run                                   Shift   Return  Functional  Total
   ====================================  ======  ======  ==========  ======
   C2, BUFx2 only                        n/a     882     n/a         5,812
   C3, delay cells, register as placed   1,895   258     1,292       3,445
   C3, delay cells, register mid-width   1,709   0       1,214       2,923
   C3, as above, six register columns    1,883   0       1,531       3,414
   C3, RTL of run E1, released tree      1,736   0       1,916       3,652
   ====================================  ======  ======  ==========  ======

Run C2 did not class its shift and functional cells. Repair at global
route added 320 more hold buffers to the released layout (run R3). Setup after repair
was +0.2 to +0.5 ps at SS and hold +11.3 to +11.9 ps at FF in each
variant.

4 Placement kept from the trial SDC
===================================

The clean checkout of c98ecdb was taken through placement on 8 threads
in a folder of its own. Its databases differ from the run's in bytes,
because the synthesised netlist carries the source path of each cell,
so the placed instances were compared instead: all 90,595 instances have
the same name, master, location and orientation in both databases.
