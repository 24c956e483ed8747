.. ===========================================================================
.. integration.rst  Tawny-MC notes for SoC integration
.. ===========================================================================

##########################
Tawny-MC integration notes
##########################

The gateway places four ``tawny_mc`` macros side by side in one row, below
the memory fabric and above the end of the chip's clock spine. The
instances share one reference return bus, which enters each instance on its
west edge, passes one register and leaves on its east edge into the next
instance. Everything else (commands, residuals, requests, output, APB and
scan) is connected to each instance on its own. The ports and their
behaviour are defined in the *Tawny-MC interface specification*, and the
floorplan and budgets in the *Tawny-MC block specification*.

1 Row of four instances
=======================

1.1 Placement and instance numbers
----------------------------------

The instances abut without a channel. Every return bit sits at the same y
and on the same layer on both edges (y 2 to 21 um, M4 and M6), so
``ref_out_*`` of one instance meets ``ref_in_*`` of its east neighbour
directly. Each instance is given its number on the ``inst_id`` pins, which
the SoC ties off as below.

.. table:: Instance numbers

   ========  ============  ===============================================
   Instance  ``inst_id``   Return bus
   ========  ============  ===============================================
   0         2'b00         ``ref_in_*`` driven by the fabric
   1         2'b01         ``ref_in_*`` from instance 0
   2         2'b10         ``ref_in_*`` from instance 1
   3         2'b11         ``ref_in_*`` from instance 2, ``ref_out_*`` open
   ========  ============  ===============================================

The tie-offs must be static. No reset changes the instance number. The
tag of every request and beat is ``{inst_id, slot}`` (request bits 47:40
and ``ref_in_tag``), and an instance captures only the beats whose
instance field equals its own ``inst_id``.

1.2 Pin map
-----------

The outline is 152.010 x 193.050 um (run F1). Every signal pin sits on
the die edge, and the pins of each edge are placed as listed below. The
positions are those of the flow's pin placement on this outline.

.. table:: Pins by edge

   =====  ============================================  =====  ===========================================
   Edge   Ports                                         Layer  Position
   =====  ============================================  =====  ===========================================
   West   ``ref_in_valid``, ``ref_in_tag[7:0]``,        M4,    y 3.1 to 19.9 um. Bits in the order valid,
          ``ref_in_data[255:0]`` (265 pins)             M6     tag 0 to 7, data 0 to 255 alternate
                                                               between M4 (133 pins from y 5.148 um at a
                                                               0.096 um pitch) and M6 (132 pins from
                                                               y 3.088 um at a 0.128 um pitch), starting
                                                               on M4
   East   ``ref_out_*`` (265 pins)                      M4,    Each bit at the y and on the layer of the
                                                        M6     same bit of ``ref_in_*``
   North  ``cmd_*``, ``req_*``, ``res_*``, ``pix_*``    M5     x 2.0 to 138.8 um at a 0.528 um pitch, in
          (248 pins)                                           that order from west to east, with four
                                                               empty places between groups
   South  ``clk_core``                                  M5     x 0.5 um, the south-west corner
   South  ``scan_in[15]``, ``scan_out[15]``,            M5     x 3.0 to 27.5 um at a 0.288 um pitch
          ``clk_apb``, ``rst_apb_n``, ``apb_*``
          (86 pins)
   South  ``rst_core_n``, ``inst_id[1:0]``,             M5     x 28.9 to 30.1 um at a 0.288 um pitch
          ``scan_en``, ``scan_mode``
   South  ``scan_in[i]``, ``scan_out[i]``, chains 0     M5     Pairs 0.48 um apart, every 7.9 um from
          to 14                                                x 31.5 um
   =====  ============================================  =====  ===========================================

The supply pins are the M7 straps (section 4). No signal is routed above
M7, so M8 and M9 are free for the chip's grid over the whole outline.

1.3 Return bus
--------------

Each instance registers every beat once and drives it unchanged on
``ref_out_*`` in the next cycle, whether or not it captures it, and also
while its core is in reset. A beat driven by the fabric therefore reaches
instance k after k cycles. The pass-through register has no reset, so the
row keeps its return path while any one instance is held in reset.

The bus between neighbours is budgeted at 330 ps on each side, with at
most 20 ps between the ``clk_core`` pins of neighbouring instances. The
two-instance check of the hand-off (section 6) covers this joint at SS and
FF. On the views of the final database of run V9 it leaves the slacks
below, the worse of the east instance's clock 20 ps late and 20 ps early.

.. table:: Two-instance check, 20 ps between the clock pins

   ======  ==========  ==========
   Corner  Setup       Hold
   ======  ==========  ==========
   SS      +60.5 ps    +397.4 ps
   FF      +463.2 ps   +193.2 ps
   ======  ==========  ==========

The fabric's own drive into instance 0 must meet the ``ref_in_*`` input
budget.

1.4 Port timing
---------------

The SoC drives and loads every other port within the budgets of the
*Tawny-MC block specification*, section 10.2, which assume BUFx4_ASAP7_75t_R
drivers and 10 fF loads. Every output of the block is driven by a
flip-flop, and no input reaches an output without passing a register.

2 Memory fabric contract
========================

2.1 Requests and beats
----------------------

Each request asks for one window of one reference picture. The fabric
answers it with one beat for each row, in row order, tagged with the
request's tag. Requests of one instance may be taken at any rate. For the
beats of each instance, measured at that instance's ``ref_in_*`` pins, the
fabric must keep the rules below.

.. table:: Return rules for the beats of one instance

   ==============================  ===========================================================
   Rule                            Value
   ==============================  ===========================================================
   Order                           Requests are answered in the order issued
   Interleaving                    The beats of two requests never interleave
   Beat interval                   Consecutive beats of one request at least ``interval`` + 1
                                   cycles apart (request bits 39:38)
   Gap between requests            First beat at least 3 cycles after the last beat of the
                                   request before
   Return latency                  Every beat within 512 core cycles of its request
   ==============================  ===========================================================

Beats of different instances may interleave freely on the bus, one beat a
cycle, as long as each instance's own beats keep these rules. The latency
counts from the cycle in which the request is taken at ``req_*`` to the
cycle in which the beat reaches the instance's ``ref_in_*`` pins, so it
includes the pass-through cycles of the instances to the west.

The latency limit equals the reset value of ``RETURN_QUIET``, 512 core
cycles. After a core reset of one instance, its fetch generator waits that
long before its first request, so every beat of a request issued before the
reset has arrived and been dropped as stale. Each such beat sets
``STATUS.STALE``, however the core reset fell in the status handshake. If the SoC's fabric cannot
meet 512 cycles, software must write its worst-case latency into
``RETURN_QUIET`` before any core reset. The register keeps its value
through a core reset. A beat that breaks the interval or gap rules can find
its staging FIFO full. It is then dropped and flagged, its window never
completes, and the instance stalls until a core reset.

2.2 Picture barrier and write ordering
--------------------------------------

The reconstructed words leave at ``pix_*`` and are written into the frame
store by the SoC. After a PICTURE command, an instance issues no request
for the new picture until every reconstructed word of the earlier pictures
has been taken at ``pix_*``. A request issued after that point must see
every word taken at ``pix_*`` before it. A write path that buffers words
must therefore deliver them to the frame store ahead of any later read of
the same addresses. Without this, the first macroblocks of a picture can
read reference pixels of the previous picture that are not yet written.

2.3 Bus load
------------

The beats of one macroblock, for the cases that set the bus load, are
listed below.

.. table:: Return beats per macroblock

   ================================================  =====  ======  =====
   Macroblock                                        Luma   Chroma  Total
   ================================================  =====  ======  =====
   Bidirectional, frame prediction (2 x 17, 2 x 9)   34     18      52
   B-VOP direct, four vectors in each direction      72     18      90
   ================================================  =====  ======  =====

At the target of 256 cycles a macroblock, four instances with
bidirectional macroblocks load the bus for 4 x 52 = 208 of every 256
cycles. Four instances that all need B-VOP direct macroblocks at the same
time would ask 360 beats in 256 cycles, so the row serves that rate only
while not every instance needs it at once. A build with 10 lanes would
scale the target to 205 cycles, and four such instances would ask 208
beats in 205 cycles. In a row of 10-lane instances the shared bus, not the
lanes, sets the throughput.

3 Clocks and resets
===================

``clk_core`` enters on M5 at the south-west corner of each instance
(x 0.5 um), where the chip's spine ends below the row. The block's own
tree runs from that pin and adds at most 350 ps of insertion delay, with
at most 80 ps of skew over its sinks (the clock pins of flip-flops,
latches and SRAMs). The clock arrivals at the corner pins of neighbouring
instances must be within 20 ps of each other. The Liberty views carry no
driving cell on the clock, so the chip's own clock driver is timed by the
chip. The clocks are listed below.

.. table:: Clocks

   ========  ==========================  ============  =========================
   Clock     Pin                         Functional    Scan shift
   ========  ==========================  ============  =========================
   clk_core  South edge, west corner     943 ps        10 ns
   clk_apb   South edge                  5.0 ns        10 ns
   ========  ==========================  ============  =========================

The chip's tree balances the row against the block's insertion delay from
the ``clk_core`` pin to its sinks, which is listed below. It was measured
with extracted parasitics on the final database of run V9 (``make
check-clock``), with the BUFx4 driver of the constraints on the pin. The
TT corner was not measured by that check. Sign-off's own measure gives a
mean latency of the port registers of 279.2 ps at SS, 214.7 ps at TT and
182.1 ps at FF (run V9). The SRAM clock pins arrive at 270.2 to 303.9 ps
at SS, and the latest sinks are registers. Both corners meet the block's
targets of 350 ps and 80 ps.

.. table:: Clock arrival at the sinks from the clk_core pin (run V9)

   ======  =============  ===========  ========
   Corner  Earliest sink  Latest sink  Spread
   ======  =============  ===========  ========
   SS      259.8 ps       323.6 ps     63.9 ps
   FF      168.4 ps       223.1 ps     54.7 ps
   ======  =============  ===========  ========

``clk_apb`` is asynchronous to ``clk_core``. ``rst_core_n`` and
``rst_apb_n`` may be asserted at any time and are released through
synchronizers inside the block. Each clock must run for at least 4 of its
cycles while its reset is asserted. What a reset of one domain alone does
is given in the *Tawny-MC interface specification*, section 2.1. After a
core reset of one instance, its command and residual sources must restart
at a picture start. The fabric may go on returning beats to a core in
reset, and the other instances go on working.

4 Power
=======

The block's supply pins are its M7 straps, 0.544 um wide, which run from
south to north with a VDD and a VSS strap in every 10.8 um of the width.
The chip's M8 straps must cross them. The block's IR analysis feeds the
grid only at those crossings, with the M8 straps of each net every 20 um
over the block (VDD at y = 10, 30, ... 190 um and VSS at y = 20, 40, ...
180 um), which gives 140 VDD and 126 VSS feed points. The limit of 3%
static drop a rail is the block's own share, from the M7 pins down. The
chip's grid on M8 and M9 must be budgeted separately, because the two
drops add.

The block's power on the sustained workload of the verification plan,
in functional mode at 943 ps and at the typical corner, and the static
drop at that power are listed below (run V9).

.. table:: Power and IR drop (run V9)

   ==========================  ======================
   Figure                      Value
   ==========================  ======================
   Total power                 47.05 mW
   SRAMs                       21.45 mW
   Clock                       9.15 mW
   Static IR drop              1.25% (8.77 mV)
   ==========================  ======================

Each of the eight SRAMs is taken at 1.5 mW on top of the clock energy in
its Liberty, so the SRAM share, and with it the total and the drop, is a
bound from above.

5 Scan
======

The block has 16 scan chains, which hold 15,246 scan cells (run V9):
1,007 or 1,008 on each of chains 0 to 14 and 134 on chain 15. The 144
spare flip-flops (section 7.1) are on no chain.
Chain 15 holds the APB-domain flip-flops and is shifted by ``clk_apb``,
and chains 0 to 14 hold the core's and are shifted by ``clk_core``. In
shift mode both clocks run at 10 ns (100 MHz), ``scan_en`` and
``scan_mode`` are high, every clock gate is open and the reset
synchronizers are bypassed. The shift constraints give every synchronous
port 3.5 ns of input and output delay, and the resets may change only
while the clocks are stopped. The scan ports are listed below.

.. table:: Scan ports

   =============  =====  ============================================================
   Port           Width  Use
   =============  =====  ============================================================
   scan_en        1      Shift enable, low in functional mode
   scan_mode      1      Scan mode, bypasses the reset synchronizers, low in
                         functional mode
   scan_in        16     Chain inputs
   scan_out       16     Chain outputs, meaningful only while shifting
   =============  =====  ============================================================

The chain lengths follow from scan insertion and are delivered with the
netlist. The order within a chain is set after the clock tree, so that
neighbours on a chain share a clock branch wherever possible, and is
delivered with the netlist as well. A shift simulation of the final
netlist passed through all 16 chains at 10 ns (run V9). Each ``scan_out``
port has a buffer of its own next to its pin, and no functional output
shares a net with it.

6 Hand-off views
================

6.1 Views
---------

The block is delivered as the views below, all built by ``make`` from the
repository. Each view stands only once the run named beside it is
recorded in ``runs/``.

.. table:: Hand-off views

   ===========================  ==========================================  ======================
   View                         Contents                                    Depends on
   ===========================  ==========================================  ======================
   GDS                          Layout of ``tawny_mc``                      Routing run
   LEF                          Outline, pins, blockages on M1 to M7,       Routing run
                                M7 supply pins
   Liberty SS, TT and FF        Boundary timing, every arc within 10 ps     Routing run, Liberty
                                of the extracted timing                     check
   Netlist                      Verilog of the routed block, scan chains    Routing run
   SPEF                         Extracted parasitics                        Routing run
   SDC                          Constraints of both modes                   None
   Two-instance check           Setup and hold across the abutted return    Liberty views
                                bus at SS and FF, 20 ps between the clock
                                pins
   ===========================  ==========================================  ======================

The Liberty views are written one corner per session, from the functional
constraints without ``set_driving_cell``, ``set_load`` and port delays, so
that no driver delay enters the arcs and the chip times its own drivers.
The views of release 1.3 and their checks were built from the final
database of its release run V9. Release 1.3 keeps the clocks, outline
and pin map of release 1.2. The results are recorded in ``runs/``, and
the sign-off state of the block is stated in the README.

6.2 What the models leave out
-----------------------------

The models leave out or approximate the points below:

* The SRAM's Liberty model (``fakeregfile_128x64``) is typical only and is
  used at every corner with a 10% derate. Timing on every path to or from
  an SRAM pin is therefore an estimate, and so is the SRAM share of the
  power and drop in section 4.
* The Liberty views model functional mode only, with ``scan_en`` and
  ``scan_mode`` low. Shift timing is given by the shift constraints.
* In the Liberty check on the final database of run V9, every setup, hold
  and clock-to-output arc matched the block within 2.8 ps at SS, TT and
  FF, against a limit of 10 ps.

7 Spare cells, revision register and metal-only changes
=======================================================

Release 1.3 carries spare cells, so that a logic fault can be fixed in
metal alone, and a REVISION register that tells firmware which layout it
runs on.

7.1 Spare cells
---------------

The spares sit in 48 clusters on a grid of 6 columns and 8 rows, which
divides the core (149.850 x 190.890 um) into rectangles of 24.975 x
23.861 um. Each cluster is placed at the middle of its rectangle, or at
the nearest free place when that falls on an SRAM or its 1 um halo, and
sign-off holds every register within 30 um (Manhattan) of a spare
flip-flop. A cluster contains the cells below, the gates all LVT
(*Tawny-MC block specification*, section 7.5).

.. table:: Spare cluster

   ========================  =====  =======  ==========================================
   Cell                      Count  Output   Use
   ========================  =====  =======  ==========================================
   ``SDFHx1_ASAP7_75t_L``    3      QN high  Flip-flop, scan multiplexer usable before D
   ``NAND2x1_ASAP7_75t_L``   3      high
   ``NOR2x1_ASAP7_75t_L``    3      high
   ``INVx1_ASAP7_75t_L``     4      high     Also the source of a constant high
   ``BUFx2_ASAP7_75t_L``     2      low
   ``AO22x1_ASAP7_75t_L``    2      low      Multiplexer with a spare inverter, or AND
   ``XOR2x1_ASAP7_75t_L``    1      low
   ``AOI21x1_ASAP7_75t_L``   1      high
   ``OAI21x1_ASAP7_75t_L``   1      high
   ``TIELOx1_ASAP7_75t_R``   2      low      Ties the inputs of the cluster
   ========================  =====  =======  ==========================================

The 48 clusters hold 960 spare gates, 144 of them flip-flops, and 96 tie
cells, 1,056 cells in all. Every spare input is tied low through a tie
cell of its cluster, never to a rail, so a fix cuts a short tie wire. The
first tie cell drives D, SE and SI of the flip-flops and the inverter and
buffer inputs (15 inputs), the second the other 28. Spare outputs have no
net.

A spare is named ``spare_c<col>_r<row>_<kind>_<n>``, with the column 0 to
5 counted from the west, the row 0 to 7 from the south and the kind one of
``dff``, ``nand2``, ``nor2``, ``inv``, ``buf``, ``ao22``, ``xor2``,
``aoi21`` and ``oai21``. Tie cells are ``spare_c<col>_r<row>_tie_<n>``
and drive the nets ``spare_c<col>_r<row>_lo_<n>``. ``get_cells spare_*``
finds every spare in OpenSTA, ``spare_c2_r5_*`` one cluster and
``spare_*_dff_*`` the flip-flops, and the same patterns match instance
names in the database.

The CLK pin of each spare flip-flop hangs on a leaf net of ``clk_core``'s
tree like any register, so the tree is built and timed with these sinks
and a fix that uses one needs no clock change. SE and SI are tied, so the
spare flip-flops are on no scan chain and the chains keep their order. A
spare flip-flop has no reset, and a register with an asynchronous clear
cannot be made in metal. The spares are placed FIRM with ``dont_touch``
before global placement, except that the flip-flops get ``dont_touch`` at
the end of the tree stage. Every later stage keeps their master, place
and tie connections. Utilization and power reports list them apart, as
spare. On the sustained workload they take 0.19 mW, all of it in the
clock pins of the spare flip-flops (run V9).
A fix through a spare 30 um away costs 59 to 94 ps at SS against a direct
connection (*Tawny-MC block specification*, section 10.3).

7.2 REVISION register
---------------------

REVISION (*Tawny-MC interface specification*, section 9) identifies the
layout. It is read-only, and a write completes without error and changes
nothing. Its fields are listed below.

.. table:: REVISION at 0x01C

   =====  ===============  ===========  ============================================
   Bits   Field            Release 1.3  Source
   =====  ===============  ===========  ============================================
   31:16  Unused           0x0000       Reads 0
   15:12  RELEASE, major   0x1          Constant of the RTL
   11:8   RELEASE, minor   0x3          Constant of the RTL
   7:4    Unused           0x0          Reads 0
   3:0    METAL            0x0          Tie pair ``u_apb_regs.u_metal_bit_<bit>``
   =====  ===============  ===========  ============================================

RELEASE is the all-layer release and METAL the metal revision, 0 in the
all-layer release, so release 1.3 reads 0x00001300 and its metal revision
n reads 0x00001300 + n. Each METAL bit has a TIEHIx1 (``u_high``) and a
TIELOx1 (``u_low``) side by side near the APB pins, and its net is
connected to the cell of its value. Firmware reads REVISION with one APB
read at 0x01C. The value is formed in the APB domain and does not pass
the status handshake, so it is valid once ``rst_apb_n`` is released, also
while the core is in reset.

7.3 Metal-only change
---------------------

A metal-only change alters the layers M1 to M7 and V1 to V6 alone. It
adds, removes, moves, resizes or swaps no cell, so the base layers, the
pins, their order and the outline stay those of the release, and the SoC
takes new GDS, netlist, SPEF and Liberty views of the same footprint. A
change named ``<name>`` starts from the routed and signed-off database of
the release. Its change list ``eco/<name>/changes.tcl`` is read by
``flow/metal_eco.tcl``, and patches beside it give the RTL and the
testbench the same function (``rtl.patch`` and ``tb.patch`` for metal
revision 1). The change list uses the commands below.

.. table:: Commands of a change list

   ========================================  ================================================================
   Command                                   Effect
   ========================================  ================================================================
   ``metal_tie <wrapper> high|low``          Connects a tie pair's bit to its TIEHIx1 or TIELOx1 cell
   ``metal_connect <instance> <pin> <net>``  Moves a pin to a net of the base, but no output onto a driven net
   ``metal_cut <instance> <pin>``            Takes a pin off its net
   ========================================  ================================================================

Only the touched nets are routed again, and a neighbour net that the
router moves is listed in ``reports/6_0_metal_nets.rpt``. The stage stops
on a routing violation or on any cell that differs from the base. The
commands create no net, so a fix that needs one, such as a spare gate put
into a path, creates it in the change list first. The metal field of
REVISION is set by one ``metal_tie`` for each bit that changes, with
``METAL_REVISION`` in ``rtl/tmc_apb_regs.v`` and ``EXPECTED_METAL`` in
``tb/tawny_mc_tb.sv`` patched to match. Metal revision 1 moves bit 0 from
its TIELOx1 to its TIEHIx1 cell, and so reads 0x00001301, with the single
line ``metal_tie u_apb_regs.u_metal_bit_0 high``.

The targets of ``flow/metal.mk`` take the change from ``METAL_ECO``
(default ``metal_rev1``), write into ``METAL_BUILD`` (``build/metal``) and
read the base from ``METAL_BASE`` (``build/flow/results/6_final.odb``,
with its SDC and ``scan_chains.txt`` beside it). ``metal-sources`` patches
copies of the sources, ``metal-synth`` synthesizes them, ``metal-eco``
applies the change list to a copy of the base, ``metal-final`` writes the
netlist, SPEF and GDS and ``metal-views`` the views. ``metal`` runs these
stages, and ``metal-signoff`` then runs ``signoff`` with
``metal-own-checks`` (the project's own checks). After the base is signed
off, metal revision 1 is made as below.

::

   make signoff
   make metal METAL_ECO=metal_rev1
   make metal-signoff METAL_ECO=metal_rev1

Each change is signed off against ``signoff/tawny_mc_<name>.toml``. That
of metal revision 1 holds the locked limits and names the metal build's
files. ``equiv`` compares its final netlist with the synthesis of the
patched RTL, and the testbench expects the new METAL. Its ``[frozen]``
table starts from ``build/flow/results/6_final.odb``, keeps
``base_layers``, ``pins``, ``pin_order`` and ``outline``, and lists M8,
M9, V7 and V8 as layers that must not change, so that only M1 to M7 and
V1 to V6 may differ. A change with other values of ``METAL_BUILD`` or
``METAL_BASE`` needs a configuration that names the same paths. Metal
revision 1 qualifies the procedure on the database of release 1.3 and is
not released. That qualification, a whole sign-off run of metal revision
1 on the signed-off database of release 1.3, is still open, since release
1.3 is not yet signed off (README).
