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
   status                  core, apb_regs              counters, idle, configured
   ======================  ==========================  ===========================================

4 Resets, clocks and test
=========================

The top synchronizes ``rst_core_n`` and ``rst_apb_n`` with
``tmc_reset_sync`` (asynchronous assertion, two stages, bypassed by
``scan_mode``). The port handshake flip-flops and the capture enable clear
asynchronously on the synchronized reset. All other control flip-flops
reset synchronously; datapath registers, the pass-through register and the
handshake holding registers have no reset. Register groups with an enable
are clocked through ``tmc_clock_gate``, whose test enable is ``scan_en``.
The SRAM wrappers gate each port's clock with its enable.
