.. ===========================================================================
.. microarchitecture.rst  Tawny-MC units and their internal interfaces
.. ===========================================================================

###############################
Tawny-MC unit-level description
###############################

This document fixes the boundaries between the units of the core, so that
each unit can be built and tested on its own. Field layouts of the internal
records are defined once, in ``rtl/tmc_defs.vh``; this text gives their
meaning. Every internal stream uses the valid/ready rule of the ports.

1 Data flow
===========

Commands enter ``tmc_cmd_parser``, which keeps the picture state, collects
the vectors of each macroblock and hands them to ``tmc_vector_decoder``. The
decoder rebuilds the luma and chroma vectors and passes one macroblock
descriptor at a time to ``tmc_fetch_gen``. The fetch generator turns each
prediction into a window, allocates its slot, issues the request, opens the
slot in ``tmc_ref_capture`` and writes the window's geometry into the window
table of ``tmc_row_fetch``. It then queues one block job for each block of
the macroblock. For GMC macroblocks, ``tmc_gmc_warp`` supplies the segment
windows to the fetch generator and the per-pixel positions to the row
fetch.

``tmc_ref_capture`` registers every beat, forwards it to ``ref_out``,
matches its tag, and writes the words that it carries into the window's
bank through a three-word staging FIFO. ``tmc_row_fetch`` waits for each
window of a job to be complete, reads the rows that the job needs, holds
one row register for each bank, and distributes the samples to the
``LANES`` lanes. ``tmc_lane`` filters horizontally, keeps the vertical delay
line, filters vertically and emits one predicted sample per output row.
``tmc_recon`` averages the two predictions of a row, adds the residual read
from ``tmc_resid_buf``, saturates, and drives ``pix``. ``tmc_apb_regs``
holds the registers and both handshakes.

2 Processing order
==================

Macroblocks are processed in command order. The fetch of the next
macroblock overlaps the interpolation of the current one, within the four
slots of each direction and plane. Blocks are processed in output order,
0 to 5, one lane per column, so no output reordering is needed.

2.1 Rows of a block
-------------------

The row fetch reads the window rows of a job in an order that makes the
vertical filter in the lanes use fixed taps. A block's output row y takes
window rows ``r0 + y`` onwards.

.. table:: Row sequence of one prediction of a block

   ==========================  ========================================  =====================
   Mode                        Window rows read, in order                Output row y after
   ==========================  ========================================  =====================
   half-pel, progressive       r0 .. r0 + 8                              read y + 1
   half-pel, field_alt         a(r0), b(r0), a(r0+1), b(r0+1) ..         read 2 (y >> 1) + 2 +
                               a(r0+4), b(r0+4)                          (y & 1)
   quarter-pel                 m(r0 - 3) .. m(r0 + 11), with m the       read y + 7
                               mirror into 0 .. N
   half-pel, halves            a(0) .. a(4), b(0) .. b(4)                read y + 1, and y + 2
                                                                         for y >= 4
   ==========================  ========================================  =====================

``halves`` serves the chroma block of a 16x8 macroblock, whose rows 0 to 3
come from the upper half's window (a) and rows 4 to 7 from the lower
half's (b).

``field_alt`` serves field prediction and dual prime in frame pictures,
whose output rows alternate between the window of the top field (a) and
that of the bottom field (b); ``r0`` is then in field rows. With two
predictions the reads of the two alternate, so each lane keeps one delay
line for each prediction. The vertical taps are the newest delay line
entries ``d0`` (newest) to ``d7``:

.. table:: Vertical taps

   ==========================  ==========================================
   Mode                        Taps
   ==========================  ==========================================
   half-pel, progressive       d1 (row y), d0 (row y + 1)
   half-pel, field_alt         d2 (row y), d0 (row y + 1 of the same field)
   quarter-pel                 d7 .. d0 = rows y - 3 .. y + 4
   ==========================  ==========================================

Window row v is stored row ``k = clamp(wy + v, 0, H - 1) - y_first``. For
a split window its bank is ``(y_first + k) & 1`` and its index ``k >> 1``;
for a single window the bank is the window's parity and the index k;
chroma windows use their direction's bank and index k. The SRAM word
address is ``32 idx + 3 index + word``, word 0 to 2. One row is three
words, read from one bank in three cycles; reads of different banks
overlap.

2.2 Columns of a block
----------------------

Stored byte n of a row is the plane sample at column ``x0 + n`` (luma) or
the interleaved byte ``x0 + n`` (chroma), n = 0 to 23. For window column w
the row fetch selects byte

.. code-block:: text

   luma:    clamp(wx + w, 0, W - 1) - x0
   chroma:  2 clamp(wx + w, 0, W - 1) + cc - x0

so the edge-sample fill of cut columns happens at distribution. Lane j of a
block sees window columns ``c0 + j - 3`` to ``c0 + j + 4``, mirrored into
``0 .. N`` for quarter-pel.

2.3 GMC
-------

A GMC job is one segment of one output row of one block. The row fetch
sweeps every stored row of the segment's window. Lane j of the segment
takes A and B from the row that holds ``clamp(y_j, 0, H - 1)`` and C and D
from the row that holds ``clamp(y_j + 1, 0, H - 1)``, at the bytes of
``clamp(x_j)`` and ``clamp(x_j + 1)`` as in 2.2. The last segment of a row
carries ``emit``; after its sweep every lane computes its sample.

3 Internal interfaces
=====================

.. table:: Internal streams

   ======================  ==========================  ===========================================
   Stream                  From, to                    Record (``rtl/tmc_defs.vh``)
   ======================  ==========================  ===========================================
   vector event            cmd_parser, vector_decoder  ``TMC_VEC_*``: the VECTOR word and its role
   macroblock descriptor   vector_decoder, fetch_gen   ``TMC_MBD_*``: picture, macroblock, vectors
   GMC setup               cmd_parser, gmc_warp        points, accuracy, size, start, busy
   window open             fetch_gen, ref_capture and  ``TMC_WIN_*``: slot, rows, storage,
                           row_fetch                   geometry
   slot state              ref_capture, fetch_gen and  busy and ready bit for each of 16 slots
                           row_fetch
   slot release            row_fetch, ref_capture      pulse and slot number
   block job               fetch_gen, row_fetch        ``TMC_JOB_*``
   GMC positions           gmc_warp, row_fetch         ``TMC_GPOS_*``: one output row of positions
   GMC segment windows     gmc_warp, fetch_gen         ``TMC_GSEG_*``: one window per segment
   prediction row          row_fetch, recon            ``TMC_PRD_*``: one or two predicted rows
   residual count          cmd_parser, resid_buf       cbp of each accepted macroblock
   residual read           recon, resid_buf            block, row and buffer; eight residuals
   macroblock done         recon, fetch_gen            pulse when a macroblock's last word leaves
   configuration           apb_regs, core              valid, enable, return_quiet
   status                  core, apb_regs              counts, events, idle, configured
   ======================  ==========================  ===========================================

4 Resets, clocks and test
=========================

The top synchronizes ``rst_core_n`` and ``rst_apb_n`` with
``tmc_reset_sync`` (asynchronous assertion, two stages, bypassed by
``scan_mode``), and ``rst_apb_n`` a second time in the core domain for the
core side of the status handshake. The port handshake flip-flops and the
capture enable clear asynchronously on the synchronized reset. All other
control flip-flops reset synchronously; datapath registers, the
pass-through register and the handshake holding registers have no reset.
Register groups with an enable are clocked through ``tmc_clock_gate``,
whose test enable is ``scan_en``. The SRAM wrappers gate each port's clock
with its enable.

5 Area and power recovery
=========================

Release 1.2 takes cells and power out of the block while it keeps the
function, the clock, the outline and the pin map of release 1.1, so that
it drops into the same place in the SoC's row. Its goals are at most
78,300 standard cells after synthesis and at most 48.2 mW on the sustained
workload, against 86,995 cells and 50.7 mW for release 1.1 (run V6). The
starting figures by unit are in run A1. Of the 50.7 mW, 12.0 mW is the
fixed allowance of the eight SRAMs and 9.5 mW the clock pins of the SRAMs
themselves, so the changes below must find their 2.5 mW in the 29.2 mW of
clock, register and logic power. The plan was reviewed before the RTL
changed, and its faults are rows 26 to 34 of the *Tawny-MC design review*.

The flow's flat synthesis of the release 1.2 RTL gives 73,498 cells. The
hierarchical counts of both releases are compared below (run F2).

.. table:: Cells by unit, hierarchical synthesis

   ======================  ============  ============  ==========  ==========
   Unit                    Release 1.1   Release 1.2   Flops 1.1   Flops 1.2
   ======================  ============  ============  ==========  ==========
   lane (8 copies)         33,792        29,152        4,976       4,368
   row fetch               25,600        19,446        4,156       3,854
   GMC warp                11,508        8,535         1,786       1,491
   other units             22,653        22,370        5,795       5,793
   Total                   93,553        79,503        16,713      15,506
   ======================  ============  ============  ==========  ==========

5.1 Row fetch
-------------

.. table:: Row fetch changes

   =================================  ===================================  ==================================
   Change                             What goes                            Why function and throughput stay
   =================================  ===================================  ==================================
   One alignment per row              16 mirror and clamp index units,     The base byte, the number of
                                      128 position flip-flops              low-clamped selects and the first
                                                                           high-clamped select are formed
                                                                           once in tag stage 3. Each select
                                                                           adds a constant and picks the low
                                                                           limit, the high limit or the
                                                                           aligned byte. Quarter-pel
                                                                           mirroring is a fixed permutation
                                                                           of selects 0 to 2 when c0 is 0,
                                                                           and of 12 to 15 when c0 + 8 is N.
                                                                           An exhaustive comparison with the
                                                                           old index function over every
                                                                           legal row found no difference.
   Decoded crossbar                   the indexed part-select of each      Each select holds its index
                                      select                               decoded in tag stage 4, 8 bits
                                                                           for the byte of a word and 3 for
                                                                           the word, and picks its byte by
                                                                           AND-OR. Indices 24 to 31 give 0,
                                                                           as before.
   Decoded queue and table reads      indexed part-selects of the output   Same values, read by AND-OR of
                                      queue head and both window-table     decoded pointers.
                                      reads
   Job queue 8 -> 2 entries           426 flip-flops and the 8-way head    The fetch generator has its own
                                      multiplexer                          queue of 8 jobs ahead of it, so
                                                                           the queue was full in every run.
                                                                           With two entries the next job is
                                                                           at the head one cycle after a pop,
                                                                           and each job lasts at least 8 ops.
   GMC positions in shared units      the saturation and clamp registers   Eight shared units compute sel_a,
                                      between difference and select        sel_b, row_a and row_c of the
                                                                           segment's lanes in two stages
                                                                           while the previous GMC job drains,
                                                                           with the same expressions. The
                                                                           workload holds no GMC job. The
                                                                           gmc run takes 146,555 cycles
                                                                           against 146,449 (0.07% more), and
                                                                           no target covers GMC (block
                                                                           specification, section 5).
   Stage gates on valid               clock edges of idle stage, tag and   Stages 2 and 3 load only when a
                                      output tag registers                 valid op enters, the tag fields
                                                                           while an op is in stages 0 to 4,
                                                                           and the output tags' data bits
                                                                           lose their reset, since only the
                                                                           emit bit, which keeps it, is read
                                                                           unqualified.
   =================================  ===================================  ==================================

The output queue stays at 8 entries: with 4 the workload took 213 cycles a
macroblock against 186. The window table keeps its 16 entries, one for
each slot number of the reference capture. The byte offset of a window
carries 8 bits once the chroma component offset is added, so that a Cr
window far to the right of the picture no longer wraps (review row 26, a
fault of release 1.1).

5.2 GMC warp
------------

The warp keeps its microcode, sequencer and stepper schedule, and narrows
its datapath to the widths derived in the *Tawny-MC block
specification*, section 2, which hold every value of the MB word's fields
and of the trajectory fields. The word is 40 bits against 48, the
position after the plane shift 29 bits, the offsets and deltas 27 to 32
bits, and the divider 31 bits and 31 steps, which shortens each setup by 4
cycles. Each read port decodes only the registers that the microcode
names, and the stepper's x sum uses the ALU adder, which is idle while the
stepper runs. Clock gates replace the hold multiplexers of the operand,
divider, window and macroblock registers and stop the microcode word and
the positions while no GMC job runs; the word's gate also opens in reset,
so the first setup after power-up reads a loaded word (review row 29).
The sign flag and the segment flags are written before they are read and
lose their reset.

5.3 Lanes
---------

Each lane keeps its latency. The 8-tap sums are built from the four tap
pair sums, which the bilinear path shares. One adder forms the horizontal
bilinear sum and the quarter-pel average, and vertical half-pel rounding
passes through the 8-tap adder, so three registers of 18, 10 and 16 bits
go. The GMC bilinear filter always works at s = 16, with the fractions
scaled by 16 / s and the rounding term by (16 / s)^2, which gives the same
result for every accuracy and removes three barrel shifters and the
log2s pipeline. This relies on log2s in 1 to 4 and fractions below s,
which the warp guarantees.

5.4 Clock gates in the other units
----------------------------------

Register groups of the vector decoder, reference capture, fetch generator,
residual buffer, command parser, reconstruction and APB registers that load
under an enable and change in fewer than one cycle in ten go behind
``tmc_clock_gate``: the 112 stored vectors, the reference capture's slot
table in four quarters, the counters, the slot table of the fetch generator
and others, about 570 flip-flops that run A1 found on the root clock. A
group that keeps a synchronous reset has the inverted reset in its gate
enable, so the reset acts in any cycle (review row 28). The crossing
registers keep their structure, and the pass-through register stays on the
root clock, because ``ref_out_data`` follows ``ref_in_data`` every cycle.

5.5 Not changed
---------------

The SRAMs draw their power from the clock pulses of their ports, which the
wrappers already gate with the enables. Each luma bank is read about 90
times a quarter-pel macroblock, since each of the four blocks reads its 15
rows for each direction. Reading only the words that a row needs would save
at most one word in four on quarter-pel rows, about 0.5 mW, for a new
assembly order in the row registers, and is not done.

5.6 Flow
--------

The flow corrects at their own stages three things that release 1.1 left
to its routing ECO. Repair at placement, after the tree and at global
route bounds the fanout of every signal net to 32, so that no repair
buffer drives a hundred loads. The tree stage moves registers that the
tree builder leaves on inner nets to leaf nets of their own gate, and swaps
return-input delay cells that drive long wires to faster twins after hold
repair. It also charges each SRAM clock gate with the delay that its load
adds to the registers below the leaf it joins. The ECO stays as the last
step, and its record says how many changes it still makes.

6 Release 1.3
=============

Release 1.3 keeps the function, clock, outline, pin map and ``LANES`` of
release 1.2. It adds a revision register, spare cells, a stage for
metal-only changes and more hold and return-wire margin.

6.1 Revision register
---------------------

``tmc_apb_regs`` gains REVISION at 0x01C as one more entry of its read
multiplexer (*Tawny-MC interface specification*, section 9). RELEASE is a
constant of the RTL. Each METAL bit is an instance of the tie wrapper
``tmc_metal_tie``, named ``u_apb_regs.u_metal_bit_0`` to ``u_metal_bit_3``.
The wrapper holds a ``TIEHIx1_ASAP7_75t_R`` (``u_high``) and a
``TIELOx1_ASAP7_75t_R`` (``u_low``), and its parameter ``VALUE`` selects
the cell that drives the bit. Both cells are kept whatever the value, so
that a metal change can connect the bit to either. The RTL's value of each
parameter is the metal revision, and a metal change is matched by a patch
to it.

6.2 Spare stage
---------------

A flow stage between the power grid and global placement places the spare
clusters and the four tie pairs of REVISION, FIRM and (all but the spare
flip-flops, until the tree is built) ``dont_touch``, as section 7.5 of the
*Tawny-MC block specification* gives. It ties every
spare input through the cluster's tie cells and connects the spare
flip-flops' CLK to the root clock net, which the tree stage later moves to
a leaf net.

6.3 Metal-only change stage
---------------------------

The metal-only change stage reads the signed-off base database and a
change list from ``eco/``, reconnects the named pins to spare or tie
outputs, and routes again only the nets that it touched. It writes into a
build folder of its own, and sign-off of the result uses a configuration
of its own (block specification, section 7.6).

6.4 Margins
-----------

Hold at FF at the port inputs is fixed at the tree stage, where the hold
cells of the port paths are placed. After the hold repair of every path at
a 12 ps margin, the port input paths are repaired again against minimum
input delays lowered by 15 ps, so they leave the tree stage at 27 ps at
FF, because routing and extraction take part of what the tree stage
estimates. Measured on run V7's databases, the port paths lost up to
25.6 ps from the tree stage to the routed and extracted design (the
``ref_in`` bits with the longest pin wires, ``res_valid`` 21.8 ps), and
the path from ``scan_in[5]`` to the scan pin of ``u_ref_capture.stale_q``
ended at +6.5 ps at sign-off. The release run reports the tree-stage
estimate against sign-off for every port path.

The return wires keep the global router's routes in release 1.3. A trial
gave each of the 265 bits a straight global route on its pin's layer from
the ``ref_in`` pin to its pass-through register and on to its ``ref_out``
pin, with reduced capacity on M2, M4 and M6 for the other nets. On run
V7's global-route database it halved the nets more than 9.5 um over their
shortest tree (360 against 653), but the output setup of the return paths
fell from +55.3 to +13.0 ps and their input hold at FF from +13.4 to +3.0
ps, and in a flow run with it the parasitic estimate found eight pins
without a route (EST-0026). The trial was not taken into the flow, and its
logs were not kept. The spread
of the return wires' lengths over their shortest tree and of their slacks
is reported at global routing and at sign-off (``make
report-return-wires``), and routes of a known length stay open.
