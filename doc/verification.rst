.. ===========================================================================
.. verification.rst  Tawny-MC test plan and case format
.. ===========================================================================

##########################
Tawny-MC verification plan
##########################

The block is verified at its ports by one self-checking testbench,
``tb/tawny_mc_tb.sv``, against vectors that the reference model
``model/tawny_model.py`` writes into ``tests/cases/``. The testbench plays
the command source, the residual source, the memory fabric with its frame
store, the output sink and the APB master. It compares every request word
and every output word with the model's, in order.

1 Case files
============

Each case is a folder ``tests/cases/NAME/`` of text files that
``$readmemh`` reads, one hexadecimal word per line. The generator
``model/gen_cases.py`` writes them all; they are committed with it.

.. table:: Files of a case

   ============  =====  ========================================================
   File          Width  Contents
   ============  =====  ========================================================
   params.hex    32     Word 0 commands, 1 residual words, 2 requests, 3 output
                        words, 4 pictures, 5 frame buffers, 6 luma width W,
                        7 luma height H
   cmd.hex       64     Command words in order
   res.hex       64     Residual words in order
   req.hex       64     ``{8'h00, picture[7:0], req_data[47:0]}`` for each
                        expected request, ``inst_id`` 0 in the tag
   pix.hex       64     Expected output words in order
   pixpos.hex    32     For each output word: [31:28] frame buffer, [27:26] plane
                        (0 Y, 1 Cb, 2 Cr), [23:12] frame row, [11:0] column of
                        its first sample in plane samples
   pic.hex       32     For each picture: [3:0] forward buffer, [7:4] backward
                        buffer, [11:8] buffer being written
   fb.hex        64     Initial frame buffers: for each buffer, the luma plane
                        (W x H bytes, row by row), then the interleaved chroma
                        plane (W bytes a row, H/2 rows), eight bytes a word,
                        byte 0 in bits 7 to 0
   ============  =====  ========================================================

The testbench's fabric serves a request of picture p from the forward or
backward buffer of p, or from the buffer being written when ``own_frame``
is set. A field row r of parity q is frame row ``2 r + q``. Each output word
that the testbench takes is written into its frame buffer at ``pixpos``, so
a later picture reads what the block produced.

When a testbench instance number other than 0 is used, the tag's top two
bits of the expected request are replaced by it.

Each run uses the case of its own name, except ``core_reset``, which plays
``core_reset_a`` until the reset and then ``core_reset_b`` from its start.

2 Runs
======

The bench has at most twelve runs, chosen with ``+test=NAME``, together
under 40 seconds, each with a watchdog.

.. table:: Runs

   ==============  =================================================================
   Run             What it drives and checks
   ==============  =================================================================
   workload        Sustained bidirectional frame-predicted quarter-pel MPEG-4
                   macroblocks with a fabric at the requested intervals; prints
                   ``FIGURE mb_cycles N`` and ``FIGURE lanes N``
   mpeg2           Frame, field, 16x8 and dual prime in frame and field pictures;
                   ENABLE cleared after the MB word of each kind of macroblock,
                   whose announced vectors must still be taken, and nothing more
   mpeg4           Half-pel with both rounding types, quarter-pel, four vectors,
                   whole vectors, unrestricted vectors at all four edges; ENABLE
                   cleared after MB words as in mpeg2
   gmc             One to three points at 1/2 to 1/16 pel, extreme warps
   stalls          Random gaps and back-pressure on every valid/ready port and a
                   fabric with random latency
   badfabric       A fabric that breaks the beat interval: ``STATUS.DROP`` and
                   ``DROP_COUNT`` must show it
   core_reset      Core reset alone in mid-traffic with another instance's beats
                   on the bus, stale beats counted, beats at the last edge in
                   reset and the first after release not counted, an access in
                   the first cycle after release, ``ref_out`` unbroken
   apb_reset       APB reset alone in mid-traffic, held 100 APB cycles while the
                   core keeps taking commands, ENABLE back at 0, accepted
                   macroblocks finish, an access in the first cycle after release
                   that completes no earlier than the third ``clk_apb`` edge
   async_reset     Each reset asserted between clock edges with transfers offered:
                   none is accepted
   barrier         Consecutive P pictures whose first macroblocks reference the
                   last ones of the picture before, with the output throttled
   short_reset     A core reset of four cycles just after a ``clk_apb`` edge; the
                   core must still be configured
   regs            Every register, ``apb_pslverr``, ``apb_irq``
   ==============  =================================================================

3 Corner-case bench
===================

Corner cases that no run of the bench above reaches are played by a second
bench of the same top, ``tb/tawny_mc_extra_tb.sv``. They are those of
release 1.2's area and power recovery, long holds of the output and
residual ports, and the STATUS bits across core resets and saturated
counts. The bench drives the block through its ports, reads a case folder
written by ``model/gen_extra_cases.py`` and compares every request and
every output word with the model's. Its frame stores hold only the words
that some request reads. ``+apb_ns`` sets the APB clock period (5.0 ns by
default). Sign-off runs it under its coverage and mutant checks; the
release bars count the bench above alone.

A case may add ``hold.hex``, whose words are laid out as follows.

.. table:: Words of hold.hex, one per hold, in order of the word held

   =======  ================================================================
   Bits     Contents
   =======  ================================================================
   63:60    Port held low: 0 ``pix_ready``, 1 ``res_valid``
   59:32    Output word, or residual word, at which the hold starts
   31:0     Core cycles of the hold
   =======  ================================================================

.. table:: Corner-case runs

   ======================  ===========================================================
   Run                     What it drives and checks
   ======================  ===========================================================
   cr_right_edge           Chroma windows far to the right of a 64x48 picture, where
                           the saturated byte offset of Cr must clamp high (also
                           with ``+stalls``)
   gmc_out_of_picture      A 16x2048 GMC picture, three points at the ends of the
                           interface's range, a macroblock outside the picture
   gmc_widest              Two points at W = 1026, H = 2048, trajectories at the ends
                           of the 16-bit field, macroblocks near the bottom right
   gmc_widest_narrow       W = 16, H = 2048, three points at accuracy 3
   gmc_widest_2048         W = 2048 with both x trajectories at -32768
   qpel_mirror_edges       Quarter-pel blocks with c0 = 0 and c0 + 8 = N for N = 8
                           and 16 at all four picture edges, both directions, both
                           chroma components (also with ``+stalls``)
   gmc_first_after_reset   A GMC picture as the first command after power-up, and
                           again after a core reset
   avg_backpressure        Bidirectional and dual-prime macroblocks in MPEG-2 frame
                           and field pictures and an MPEG-4 B-VOP, with ``pix_ready``
                           held low for 60 to 3,000 cycles at 12 output words (word
                           38 of a single-direction macroblock before a
                           bidirectional one among them) and ``res_valid`` for 900
                           to 1,600 cycles at the first residual word of 5
                           macroblocks
   status_events           A PICTURE, 65,600 illegal command words and a macroblock
                           set ``CMD_ERROR``. After a clear, one more illegal word
                           must set it again, with ``apb_irq``. Then 96 trials of
                           stale beats, a STATUS clear, a core reset of 4 to 6
                           cycles whose start is walked over seven APB periods in
                           equal steps, and 1 to 3 stale beats 5 to 12 cycles
                           after the release. 450 cycles later ``STALE`` and
                           ``apb_irq`` must be set and DROP_COUNT must show the
                           new beats (also with ``+apb_ns=13``)
   ======================  ===========================================================

4 Status handshake under resets
===============================

The status handshake of the register file is also simulated alone
(``make status-crossing-sim``, Icarus), because the checks below need its
internal registers. The bench wires ``tmc_apb_regs`` with the three reset
synchronizers as the top level does, adds a core-domain source of drop,
stale and command-error events whose counts the core reset clears, and
reads STATUS, DROP_COUNT and MB_COUNT over APB throughout. At ``clk_core``
943 ps and ``clk_apb`` 5.0 and 13.1 ns it applies 360 core resets of 4 to
6 cycles, whose start is stepped by 0.105 and 0.275 ns across more than
one transfer period, then 16 APB resets of 4 to 10 APB cycles, a third of
them with a core reset inside, and a case with saturated counts.

.. table:: Checks of the status handshake simulation

   ====================================  ==========================================
   Check                                 Fails when
   ====================================  ==========================================
   Holding register stable               ``status_hold_core`` changes between the
                                         rise of the request and the snapshot
   Four-phase order                      a request or acknowledge moves out of
                                         order, or two transfers are in flight
   Events                                an event after the status reset's release
                                         leaves its STATUS bit clear, or a bit is
                                         set with no event
   Read data                             a read differs from the snapshot loaded
   Age of a read                         over 13 ``clk_apb`` plus 13 ``clk_core``
                                         cycles
   Age of a STATUS bit                   over 12 ``clk_apb`` plus 14 ``clk_core``
                                         cycles after its event
   ====================================  ==========================================
