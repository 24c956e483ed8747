.. ===========================================================================
.. specification.rst  Tawny-MC block specification and physical plan
.. ===========================================================================

############################
Tawny-MC block specification
############################

1 Design
========

Tawny-MC is the motion compensation unit of a broadcast gateway SoC. It
takes macroblock commands and residuals, rebuilds the motion vectors,
fetches the reference windows that they point to from the SoC memory
fabric, interpolates them and delivers reconstructed 8-bit pixels. It
serves MPEG-2 (frame, field, 16x8 and dual-prime prediction at half-pel)
and MPEG-4 Part 2 (half-pel with rounding control, quarter-pel, four
vectors per macroblock, unrestricted vectors and global motion compensation
with one to three warping points). The block is hardened as one flat ASAP7
macro, ``tawny_mc``, and the SoC places four of them in a row, together
sized for 64 HD channels.

The ports, commands, arithmetic and registers are defined in the *Tawny-MC
interface specification*, the unit boundaries in the *Tawny-MC unit-level
description*, and the tests in the *Tawny-MC verification plan*. This
document gives the sizes, budgets and physical plan behind them.

The main figures of the block are listed below.

.. table:: Main figures

   ====================  =======================================================
   Item                  Value
   ====================  =======================================================
   Core clock            ``clk_core``, 1.06 GHz (943 ps) at SS, 0.63 V, 100 C
   APB clock             ``clk_apb``, 200 MHz, asynchronous to the core
   Scan shift            100 MHz on both clocks
   Lanes                 ``LANES`` = 8 (6 to 10 accepted)
   Throughput target     256 cycles for a bidirectional frame-predicted
                         quarter-pel macroblock at 8 lanes
   Cells                 87,157 planned, SRAMs included (trial synthesis at
                         8 lanes, first estimate about 50,000)
   SRAMs                 eight ``fakeregfile_128x64``, 128 x 64 bits, 1R1W
   Outline               152.0 x 193.1 um from 53% utilization (estimate
                         was 122 x 155 um)
   ====================  =======================================================

``LANES`` is 8 in this build. One lane serves each column of an 8x8 block,
so a block is computed in a single pass of its rows. Cycles per macroblock,
and with them the gateway's channel count, scale inversely with the lane
count.

2 Units and pipeline
====================

The first plan estimated about 50,000 cells before any synthesis. The
planned size is now the trial synthesis count at ``LANES`` = 8, 87,157
cells with the eight SRAMs among them, from the flow's synthesis of the
frozen RTL (run P2). The size check of sign-off is set to 100,000 planned
cells, twice the first estimate, and the measured count lies within it.
The estimate, the planned size and the measured count are compared below.

.. table:: Size at LANES = 8

   ====================================  ==============  ========  ==================================
   Figure                                First estimate  Planned   Measured
   ====================================  ==============  ========  ==================================
   Cells after synthesis                 about 50,000    87,157    87,149 standard cells and 8 SRAMs
                                                                   (run V3)
   Standard cells after placement,                                 95,240 (run V3)
   clock tree and hold repair
   ====================================  ==============  ========  ==================================

Release 1.2 recovers area and power in the row fetch, the GMC warp and the
lanes and gates more registers (*Tawny-MC unit-level description*, section
5). Its goals are set in the project's sign-off configuration. The counts
of both releases are compared below.

.. table:: Size of releases 1.1 and 1.2

   ====================================  ============  ============  ==========
   Figure                                Release 1.1   Release 1.2   Goal
   ====================================  ============  ============  ==========
   Standard cells after synthesis        86,995        73,498        78,300
   Cells, hierarchical synthesis         93,553        79,503
   Flip-flops, hierarchical synthesis    16,713        15,506
   ====================================  ============  ============  ==========

The unit descriptions below are those of release 1.1. The row fetch's
selectors, job queue and GMC positions, the GMC warp's widths and the lane
filters have changed since, as section 5 of the unit-level description
gives.

The core consists of the units below. Their counts come from a
hierarchical synthesis of the same RTL (Yosys and ABC at RVT SS, commit
af160ed), because the flow's flat synthesis reports no units. That
synthesis gives 71,578 cells. The flow's flat, timing-driven synthesis
gives 87,157, about 22% more, so the unit counts are best read as shares.

.. table:: Units and cell counts

   ======================  ====================================================  ==========  ==========
   Unit                    Function                                              Estimate    Trial
   ======================  ====================================================  ==========  ==========
   tmc_cmd_parser          Command FIFO, picture state, macroblock sequencing    2,000       1,669
   tmc_vector_decoder      MPEG-2 and MPEG-4 vector reconstruction with range    3,000       4,099
                           wrap, predictors, dual prime, chroma vectors
   tmc_gmc_warp            Warp setup for one to three points, per-pixel         4,000       9,112
                           positions, segment windows
   tmc_fetch_gen           Windows, edge clamping, slot allocation, beat         3,000       3,360
                           interval, request queue
   tmc_ref_capture         Pass-through register, tag match, slot table,         2,500       3,964
                           staging, SRAM writes
   tmc_row_fetch           Window table, job queue, SRAM read sequencing,        3,000       18,285
                           edge-row repeat, row registers, mirroring, tap
                           distribution, output queue
   tmc_lane (x 8)          8-tap horizontal and vertical filters, half-pel and   3,500 each  3,386 each
                           quarter-pel averages, GMC bilinear
   tmc_recon               Bidirectional and dual-prime averages, residual add,  2,500       1,903
                           saturation, output FIFO
   tmc_resid_buf           Residual input and its two SRAMs                      800         1,021
   tmc_apb_regs            APB3 register file, handshakes to the core            1,500       766
   Total                                                                         50,000      71,578
   ======================  ====================================================  ==========  ==========

Six units exceed their estimates, for the reasons given below.

.. table:: Units over their estimate

   ==================  ==============  ==============================================================
   Unit                Excess          Reason
   ==================  ==============  ==============================================================
   tmc_row_fetch       15,285 (6.1x)   The estimate counted read sequencing, row registers,
                                       mirroring and tap distribution only. The RTL adds a window
                                       table of 16 entries of 53 bits, a job queue of 8 entries of
                                       71 bits and an output queue of 8 pairs of predicted rows,
                                       about 2,500 flip-flops in all. The byte alignment takes 16
                                       selectors, each picking one of the 24 bytes of a row for a
                                       lane tap, with its own mirror and clamp arithmetic. In GMC
                                       each lane gets its own sample position against the stored
                                       window, subtracted, saturated and clamped.
   tmc_gmc_warp        5,112 (2.3x)    The warp arithmetic has no array multiplier. A microcoded
                                       unit forms the products by shift and add, with one adder and
                                       shifter, a restoring divider and thirteen registers read
                                       through two multiplexers. The position stepper keeps row and
                                       lane accumulators for x and y, and every position passes two
                                       arithmetic shifts and a saturation before it is held in one
                                       of eight lane registers. The trial count is for a 48-bit
                                       datapath, which has since been cut to the widths of the
                                       table "GMC warp widths" below.
   tmc_ref_capture     1,464 (+59%)    Six staging FIFOs of three 64-bit words and the 265-bit
                                       pass-through register hold about 1,400 flip-flops before any
                                       control, and the slot table keeps counters and flags for 16
                                       slots.
   tmc_vector_decoder  1,099 (+37%)    Besides the eight predictors it holds the eight vectors of a
                                       macroblock in luma and chroma form (408 flip-flops), which
                                       the fetch generator reads in place.
   tmc_fetch_gen       360 (+12%)      A queue of 8 block jobs of 71 bits for the row fetch, which
                                       the estimate left out.
   tmc_resid_buf       221 (+28%)      Two 64-bit register stages with their addresses, one near
                                       the pins and one near the SRAMs (section 7.2).
   ==================  ==============  ==============================================================

The GMC warp holds each quantity in the fewest bits that hold its largest
value over every value of the fields that feed it, so that every result
equals the exact result of the *Tawny-MC interface specification*, section
5.5. The warp stays exact for every value of the MB word's fields and of
the trajectory fields, whether or not the macroblock lies inside the
picture. The command parser checks none of the input ranges below. A size
beyond 2048 is outside the contract and the warp does not detect it.

.. table:: Input ranges of the GMC warp

   =================  ==========================  =============================================
   Input              Range covered               Where it is stated
   =================  ==========================  =============================================
   du[i], dv[i]       -32768 to 32767             Whole GMC_POINT field (interface: -16384 to
                                                  16383)
   W, H               16 to 2048                  PICTURE word, interface section 3.1
   gmc_accuracy       0 to 3                      Whole field
   gmc_points         0 to 3                      Whole field, 0 is taken as 1
   mb_x, mb_y         0 to 255                    Whole MB word field
   =================  ==========================  =============================================

The bounds follow from the formulas of section 5.5 of that specification,
with d = 2^15 the bound on a trajectory value, W2 = 2^alpha < 2W and
H3 = 2^beta / 2^min(alpha, beta). One of H3 and W3 is 1, so
abs(D[t][0]) + abs(D[t][1]) < 2^25 + 2^20 for every warp. The stepper runs
one lane and one row past each block, so a luma accumulator reaches pixel
coordinate 16 x 256 = 4096 and a chroma accumulator 2048. The chroma term
4 x 2048 (abs(D[t][0]) + abs(D[t][1])) sets the word. After the plane
shift a delta is at most 16 + 8 d / 16 + 1 in 1/s units, because
2^sh[0] = W2 H3 2^rho. The widths are listed below.

.. table:: GMC warp widths

   ===================================  =========  ===================================  =====
   Quantity                             Register   Largest magnitude                    Bits
   ===================================  =========  ===================================  =====
   Luma offset O[0]                     0, 1       d 2^(sh[0] + log2 s - 1) = 2^29      30
   Chroma offset O[1], partial sums     2, 3       16 W2 H3 d + 2^27 < 2^31             32
   Delta D[t][u]                        4 to 7     2^25 + 2^15 + 2^7 < 2^26             27
   rdiv numerator, partial sums         12         8 d (W + W2) <= 2^30                 32
   Dividend (after abs and + W/2)       divider    2^30 + 2^10 < 2^31, unsigned         31
   Quotient                             divider    8 d (1 + W2/W) + 1 < 2^20            31
   ax, ay, bx, by                       8 to 11    16 W2 + 8 d W2/W + 1 < 2^20          40
   Macroblock bases, row and lane       8 to 11,   2^31 + 2^13 (2^25 + 2^20) < 2^38.1   40
   accumulators, ALU result             stepper
   Position after the plane shift       stepper    2^18 + 2^13 (2^14 + 17) < 2^27.01    29
   ===================================  =========  ===================================  =====

The largest values met in the corner sweep are 280,395,798,570 for a
chroma accumulator and 134,510,569 for a position after the plane shift,
so one bit less on either would wrap. The division takes 31 steps, one for
each dividend bit. A register narrower than the ALU word reads back sign
extended.

``LANES`` stays at 8. The function list and the throughput target are
stated at eight lanes, and the block-column order ties one lane to each
column of an 8x8 block. Six lanes would save about 6,800 cells of the
trial count and still leave about 80,000 cells in the flow, because the
excess lies in the row fetch and the GMC warp, not in the lanes.

Every SRAM, clock gate, synchronizer and reset synchronizer sits behind a
wrapper (``tmc_sram_1r1w``, ``tmc_clock_gate``, ``tmc_sync`` and
``tmc_reset_sync``).

The lanes take one window row a cycle. Each lane filters its row
horizontally and pushes the result into a vertical delay line of eight
rows, one for each direction. Forward and backward rows alternate cycle by
cycle, so the reconstruction averages a pair of predicted rows as they
arrive and needs no prediction buffer. Picture parameters travel with each
macroblock, because the fetch of the next macroblock overlaps the
interpolation of the current one.

Every stage is planned for 500 ps of logic (section 10.1). Every lane stage
is registered. The row register and the tap distribution form a stage of
their own, because their wires span the whole lane array. No SRAM output
feeds logic other than the row register multiplexer.

3 Memories
==========

3.1 SRAMs
---------

The eight SRAMs are ``fakeregfile_128x64`` cells of 8.36 x 33.6 um. A word
holds eight samples or four 16-bit residuals. Every write is a whole word,
so the bit mask is tied high. The instances are listed below.

.. table:: SRAM instances

   ============================================  ===============================================
   Instances                                     Contents
   ============================================  ===============================================
   u_sram_luma_fwd_top, u_sram_luma_fwd_bot      Forward luma windows, top-field and
                                                 bottom-field rows
   u_sram_luma_bwd_top, u_sram_luma_bwd_bot      Backward luma windows, by field parity
   u_sram_chroma_fwd, u_sram_chroma_bwd          Chroma windows, Cb and Cr interleaved, one
                                                 SRAM for each direction
   u_sram_resid_0, u_sram_resid_1                Residuals of two macroblocks, samples 0 to 3
                                                 and 4 to 7 of each row
   ============================================  ===============================================

Storing the two field parities of the luma windows in separate banks
follows *A Block-Level Pipeline MPEG-2 Decoder*, section 3.4.3, so a field
prediction reads one bank and a frame prediction reads both.

3.2 Window slots
----------------

Each window bank of 128 words is divided into 4 slots of 32 words, so that
the fetch for up to three macroblocks ahead can overlap the interpolation
of the current one. A window row is stored in 3 words, because a row of up
to 17 samples that starts anywhere within a word spans at most 7 + 17 = 24
bytes. A chroma row of 9 samples is 18 interleaved bytes from an even
offset of at most 6, which also fits 24 bytes. A slot therefore holds 10
rows (30 words), and the word address is ``32 slot + 3 row + word``.

A 17x17 window would need 51 words in one bank. Split by row parity over
the two banks of its direction, it puts at most 9 rows (27 words) into
each. The largest windows of each kind are listed below.

.. table:: Rows of the largest windows in one bank

   ================================================  ==========  ========  ============  =====
   Window                                            Samples     Storage   Rows a bank   Words
   ================================================  ==========  ========  ============  =====
   MPEG-2 frame, MPEG-2 field picture, MPEG-4 1MV    17 x 17     split     9             27
   MPEG-2 field vector or dual prime, frame picture  17 x 9      single    9             27
   16x8, four_vector block                           17 x 9      split     5             15
   GMC luma segment                                  17 x 20     split     10            30
   Chroma                                            9 x 9       single    9             27
   GMC chroma segment                                9 x 10      single    10            30
   ================================================  ==========  ========  ============  =====

The GMC limits of the *Tawny-MC interface specification*, section 5.5, are
chosen so that every segment window fits a slot in this way.

The residual buffer holds two macroblocks of 6 blocks, 8 rows and 2 words
each, 192 words in all. Split by column half over its two SRAMs, it uses 96
words of each and gives all eight residuals of a row in one read.

4 Return pacing and staging
===========================

The return bus has no ready, so the block paces its own beats. Each request
carries a beat interval, and the fabric keeps the beats of one request at
least that far apart. A beat carries one window row and is written into one
bank as 2 or 3 words, and a bank takes one word a cycle. The fetch
generator picks the intervals below, so that no bank is offered more than
one word a cycle.

.. table:: Beat intervals

   ==================================  ========  =================================
   Window                              Interval  Words offered to one bank
   ==================================  ========  =================================
   Split luma (rows alternate banks)   2 cycles  3 every 4 cycles
   Single luma or chroma (one bank)    3 cycles  3 every 3 cycles
   ==================================  ========  =================================

Each of the six window banks has a staging FIFO of three words, which holds
one beat while its words are written. The first beat of a request comes at
least 3 cycles after the last beat of the request before it, so the FIFO
has drained before a new window can reach the same bank. The full
contract and the drop rule for a beat that finds its FIFO full are given in
the *Tawny-MC interface specification*, section 7.2.

At these intervals the fetch of a bidirectional frame-predicted macroblock
takes about 124 cycles. For each direction, 17 luma beats at 2 cycles and 9
chroma beats at 3 cycles, each request starting 3 cycles after the last
beat of the one before, take 62 cycles. This is an estimate that assumes
the fabric returns every beat at the requested interval.

5 Throughput
============

Blocks are computed in output order, 0 to 5, with one lane for each
column. The row sequence of each prediction is given in the *Tawny-MC
unit-level description*, section 2.1. A quarter-pel luma block steps
through 15 window rows for each direction, three above and four below its
eight output rows for the 8-tap filter. Rows beyond the 17x17 window are
mirrored back into it, so they are read again from the window and never
fetched. A half-pel chroma block reads 9 rows for each direction.

Each row is read as three words from one bank over three cycles, and reads
of different banks overlap. The four luma banks are visited in turn
(forward and backward alternate, and so do the two parities), so each is
read for 3 of every 4 cycles and the lanes receive one row a cycle. Chroma
has only two banks, so a chroma row takes 1.5 cycles on average. Cb and Cr
share each stored row, but blocks 4 and 5 are computed one after the
other, so each reads the rows again.

The budget for a bidirectional frame-predicted quarter-pel macroblock at
``LANES`` = 8 is given below.

.. table:: Cycle budget, bidirectional frame-predicted quarter-pel macroblock

   ==================================================  ==========  ======
   Part                                                Rows        Cycles
   ==================================================  ==========  ======
   Luma blocks 0 to 3, 15 rows x 2 directions each     120         120
   Chroma blocks 4 and 5, 9 rows x 2 directions each   36          54
   Block changes, about 2 cycles each                              12
   Total, against the target of 256                                186
   ==================================================  ==========  ======

The total is an estimate until the workload run of the *Tawny-MC
verification plan* measures it. It leaves about 70 cycles (27%) of margin,
and the fetch of about 124 cycles (section 4) stays ahead of it. Field and
dual-prime predictions that put two windows into one bank, GMC warps that
are cut into segments, and B-VOP direct macroblocks with four vectors in
each direction take longer, and the target does not cover them.

6 Clocks, resets, crossings and test
====================================

6.1 Clocks
----------

``clk_core`` clocks the whole core and ``clk_apb`` only the register file.
The clocks of each mode are listed below.

.. table:: Clocks

   ========  ================  ===========  ===========================================
   Clock     func              shift        Clock pins
   ========  ================  ===========  ===========================================
   clk_core  943 ps            10 ns        Core flip-flops, clock gates, SRAM clocks
   clk_apb   5.0 ns or slower  10 ns        Register file, APB side of the handshakes
   ========  ================  ===========  ===========================================

6.2 Resets
----------

``rst_core_n`` and ``rst_apb_n`` are asserted asynchronously and released
through ``tmc_reset_sync`` (two stages) in their own domain. ``rst_apb_n``
is also released in the core domain (``u_rst_status``), for the core side
of the status handshake. ``scan_mode`` bypasses every synchronizer. Each clock must run for at least 4 cycles
while its reset is asserted, because every flip-flop except the port
handshake flip-flops resets synchronously. What a reset of one domain alone
does at the ports is given in the *Tawny-MC interface specification*,
section 2.1.

ASAP7 has no scan flip-flop with an asynchronous clear. Without one, a
reset asserted between edges while ``cmd_valid`` and ``cmd_ready`` are high
would complete a transfer at the same edge that clears the command FIFO,
and the command would be lost. The flip-flops behind ``cmd_ready``,
``res_ready``, ``req_valid``, ``pix_valid``, ``apb_pready`` and the beat
capture enable are therefore DFFASRHQNx1 cells behind a scan multiplexer,
cleared directly by the synchronized reset. Datapath registers, the
pass-through register and the handshake holding registers have no reset.

6.3 Crossings
-------------

Configuration moves from the APB domain to the core, and status moves
back, through four-phase request and acknowledge handshakes. The request
and acknowledge pass ``tmc_sync`` two-flop synchronizers. The holding
register of each handshake has no reset, loads only while its side sees
request and acknowledge both low, and is stable while the request is high.
The core side of the status handshake (request, acknowledge synchronizer
and event bits) is cleared by the APB reset released in the core domain,
never by the core reset, so a core reset neither reloads the holding
register during a transfer nor breaks the four-phase order. A reset of
either side therefore never creates a transfer or a mixed word. After a
core reset the core raises a configuration-needed level, which the
register file sees however short the reset was. These are the only
crossings. ``inst_id`` is static and needs no synchronizer.

The status word holds the drop, stale and macroblock counts, IDLE,
CONFIGURED and three event bits. An event bit is set by each dropped beat,
stale beat and command error and cleared when the holding register loads,
so a STATUS bit does not depend on how the counts moved. The age of a
status read follows from the handshake, with ``Ta`` and ``Tc`` the APB and
core periods. Each crossing wire is bounded to ``Tc`` (section 10), and a
synchronizer whose first stage resolves late adds one cycle of its clock,
so a level reaches the other side's logic within ``Tc`` plus 3 cycles of
that side's clock and is acted on at the next edge:

.. table:: Status handshake, worst case from one load of the holding register

   ======================================  =================
   Step                                    Time
   ======================================  =================
   Load to snapshot (request rises)        ``Tc + 4 Ta``
   Snapshot to request low                 ``Tc + 4 Tc``
   Request low to acknowledge low          ``Tc + 4 Ta``
   Acknowledge low to next load            ``Tc + 4 Tc``
   One load to the next                    ``8 Ta + 12 Tc``
   ======================================  =================

A snapshot is replaced at most ``8 Ta + 12 Tc`` plus ``Tc + 4 Ta`` after
its load, and the read data register adds one APB cycle, so a read returns
values at most ``13 Ta + 13 Tc`` old (77.3 ns at 5.0 ns and 943 ps). An
event sets its bit one core cycle later, waits at most one load period for
the next load, and is captured ``Tc + 4 Ta`` after that, so a STATUS bit
is set within ``12 Ta + 14 Tc`` of its event.

6.4 Test
--------

The block has full scan. Every flip-flop except the reset synchronizer
stages is a scan flip-flop (SDFHx1, or a multiplexer ahead of DFFASRHQNx1)
on one of 16 chains, stitched after placement and reordered after the
clock tree by clock arrival within short segments, which keeps most shift
paths free of hold buffers. Chain 15 holds the APB domain and chains 0 to
14 the core. The 144 spare flip-flops of release 1.3 (section 7.5) are on
no chain. Register groups of at least 16 bits
with a load enable are clocked through ``tmc_clock_gate`` (an ICGx cell),
whose test enable is ``scan_en``, so every gate is open in shift. The SRAM
wrappers gate each port's clock with its enable.

7 Floorplan
===========

7.1 Outline
-----------

The outline is sized for 53% starting utilization, counting the standard
cells of the scan netlist and the SRAMs over the core area, at a height of
1.27 times the width. The eight SRAMs cover 8 x 8.36 x 33.6 = 2,247 um².
The first estimate of about 50,000 cells at an assumed mean of 0.155 um²
gave about 18,900 um² of core. At the planned size the scan netlist's
cells cover 12,915 um² (run F1), so the core needs (12,915 + 2,247) / 0.53
= 28,600 um². The outline is fixed from the trial synthesis at RTL freeze
and is compared with the estimate below.

.. table:: Outline

   ====================  ====================  ====================
   Item                  First estimate        Fixed (run F1)
   ====================  ====================  ====================
   Standard-cell area    about 7,750 um²       12,915 um²
   Core                  about 18,900 um²      149.850 x 190.890 um
   Die                   about 122 x 155 um    152.010 x 193.050 um
   ====================  ====================  ====================

7.2 Regions
-----------

The data flow runs from south to north, so the regions are stacked in that
order. They guide placement and are not fences. The regions are listed
below.

.. table:: Regions

   ===================  ===========  ==========================================================
   Region               y (um)       Contents
   ===================  ===========  ==========================================================
   Return band          0 to 24      Pass-through register at mid-width, tag match, slot table,
                                     staging FIFOs and fetch generator, with the register file
                                     at the west end near the APB pins
   SRAM row             24 to 60     Eight SRAMs in four pairs (7.3)
   Lane band            60 to 128    Row registers and tap distribution along the south edge,
                                     lanes 0 to 7 from west to east, reconstruction at the east
                                     end above the residual pair
   Control and output   128 to 155   Command parser, vector decoder and GMC warp in the west
                                     half, request queue and output FIFO near their pins
   ===================  ===========  ==========================================================

The residual words run from their pins down the east side to the residual
pair, and the reconstructed pixels run up to the output pins, each through
a register stage at both ends.

7.3 SRAM pairs
--------------

The SRAMs stand in four pairs along the SRAM row, from west to east:
forward luma, chroma, backward luma and residual. A ``fakeregfile_128x64``
has all its pins on one long side, with the read data at one end and the
addresses, enables and clocks at the other. The west SRAM of each pair is
placed R180 and the east one MX, so the two pin sides face each other
across a 10 um channel, read data faces north towards the lanes and the
write controls face south towards the capture. The backs of neighbouring
pairs are placed close together. Each pair is 2 x 8.36 + 10 = 26.7 um
wide, so the four pairs take about 107 um of the width.

7.4 Pins
--------

Each interface sits on one edge, as listed below.

.. table:: Pin edges

   =====  ===============================================================  ====
   Edge   Ports                                                            Pins
   =====  ===============================================================  ====
   North  ``cmd_*``, ``req_*``, ``res_*``, ``pix_*``, in that order from   248
          west to east
   West   ``ref_in_*``, y 2 to 21 um, alternately on M4 and M6             265
   East   ``ref_out_*``, each bit at the y and layer of its input          265
   South  ``clk_core`` at the west corner, ``rst_core_n``, APB, scan,      122
          ``inst_id``
   =====  ===============================================================  ====

Signals are routed on M2 to M7. M8 and M9 are left to the chip's grid.

7.5 Spare cells
---------------

Release 1.3 places spare cells over the core, so that a logic fault found
after the base layers are made can be fixed in metal alone (section 7.6).
They sit in 48 clusters on a grid of 6 columns and 8 rows. The grid divides
the core (149.850 x 190.890 um) into cells of 24.975 x 23.861 um, and each
cluster centre lies at the middle of its grid cell. A centre that falls on
an SRAM or its 1 um halo moves to the nearest legal spot outside it. On
release 1.2's placed registers the worst Manhattan distance from a register
to the nearest cluster centre is 24.3 um, which leaves the rest of 30 um
for the cluster's own extent. Every register must lie within 30 um of a
spare flip-flop.

Each cluster holds 20 spare gates, all LVT like the registers of the
design, and 2 tie cells. The mix of one cluster is listed below, with the
static value of each output.

.. table:: Spare cluster

   ========================  =====  ===============  ================================================
   Cell                      Count  Output, static   Use
   ========================  =====  ===============  ================================================
   ``SDFHx1_ASAP7_75t_L``    3      QN high          Flip-flop, its scan multiplexer usable as a 2:1
                                                     multiplexer in front of D
   ``NAND2x1_ASAP7_75t_L``   3      high
   ``NOR2x1_ASAP7_75t_L``    3      high
   ``INVx1_ASAP7_75t_L``     4      high
   ``BUFx2_ASAP7_75t_L``     2      low
   ``AO22x1_ASAP7_75t_L``    2      low              2:1 multiplexer with a spare inverter, since the
                                                     kit has no multiplexer cell
   ``XOR2x1_ASAP7_75t_L``    1      low
   ``AOI21x1_ASAP7_75t_L``   1      high
   ``OAI21x1_ASAP7_75t_L``   1      high
   ``TIELOx1_ASAP7_75t_R``   2      low              Ties every input of the cluster
   ========================  =====  ===============  ================================================

The 48 clusters hold 960 spare gates and 96 tie cells, 1,056 cells in all.
With release 1.2's 81,532 placed standard cells that makes about 82,600,
of which the spare gates are 1.16% and the whole spare set 1.28%. The
sign-off bar is at least 1% in spare gates (section 11).

Every input of a spare gate is tied low through one of its cluster's tie
cells and never connected to a supply rail. A metal change then cuts a
short tie wire instead of a rail, and the gate input stays behind a tie
cell. The first tie cell drives the flip-flops' D, SE and SI pins and the
inputs of the inverters and buffers (15 inputs), the second the other 28
logic inputs, so each stays under the fanout bound of 32. Outputs have no
net. With every input low the outputs are static at the values of the
table above, and the flip-flops hold QN high from the first clock edge.

A spare flip-flop has no reset. A register with a synchronous reset is
made from it with a spare NOR2x1 or AO22x1 in front of D and a spare
inverter after QN, about 90 ps more than the register alone. A fix that
needs a register with an asynchronous clear, of the kind of the ten
DFFASRHQNx1 of the port handshakes, cannot be made in metal and is an
all-layer change.

The CLK pin of every spare flip-flop is on ``clk_core``'s tree. The spare
stage connects it to the root clock net, and the tree stage hangs it on a
leaf net like any register, so the tree is built and timed with the 144
spare flip-flops and a fix that uses one needs no change to the clock in
metal. OpenSTA's setup check also reports a register with a tied clock pin as
unclocked, which sign-off rejects. Their clock power is to be
measured in the release run. SE and SI are tied low, so the spare
flip-flops are on no scan chain. The chains and their order stay those of
the base, and a fix that uses a spare flip-flop leaves it outside scan.

Spare cells are named ``spare_c<col>_r<row>_<kind>_<n>``, with the column
0 to 5 counted from the west, the row 0 to 7 counted from the south and
the kind one of ``dff``, ``nand2``, ``nor2``, ``inv``, ``buf``, ``ao22``,
``xor2``, ``aoi21`` and ``oai21``. Tie cells are
``spare_c<col>_r<row>_tie_<n>`` and their nets
``spare_c<col>_r<row>_lo_<n>``. Scripts find the spares with
``[get_cells spare_*]`` in OpenSTA or by the same name pattern in the
database.

A flow stage of its own places the spares after the power grid and before
global placement, FIRM, with ``dont_touch`` on the spare gates, the tie
cells and the tie nets. The spare flip-flops get ``dont_touch`` at the end
of the tree stage, once the tree has hung their CLK pins on leaf nets,
because the tree cannot reconnect a pin of a ``dont_touch`` instance. Repair, resizing, the clock tree, filler and both ECO stages leave
every spare with its master, place, orientation and tie connections, and
the only change allowed is the tree's connection of a spare flip-flop's
CLK to a leaf net. Utilization and power figures list the spares as
"spare".

The same stage places the four tie pairs of the REVISION register's metal
field (8 cells, section 7.6) FIRM and ``dont_touch`` next to the register
file, at the west end of the return band near the APB pins.

7.6 Metal-only change
---------------------

A metal-only change alters the layout in the metal and via layers M1 to
M7 and V1 to V6 alone (wires, vias and the fill on those layers). It adds,
removes, moves, resizes or swaps no cell, so the base layers stay, and the
pins, their order and the outline stay as well. The REVISION register
(*Tawny-MC interface specification*, section 9) reads the all-layer
release and the metal revision. Each bit of the metal field comes from a
pair of tie cells, one TIEHIx1 and one TIELOx1, placed side by side, and
the bit's net connects to one of them. A metal change moves the net to
the other cell's output.

A change is made as follows:

#. The change list is committed as ``eco/<name>/changes.tcl``, with a
   patch to the RTL that gives the same function (for the metal field,
   the value of the tie wrapper's parameter).
#. The routed and signed-off base database (``6_final.odb``) is read.
#. Each change cuts the named pins from their nets and connects them to
   spare or tie outputs. ``dont_touch`` is cleared on exactly the
   instances and nets that the change names and set again after it.
#. Only the routing of the touched nets is removed. Those nets are routed
   again by incremental global routing and detailed routing.
#. The database, GDS and views are written into a build folder of their
   own.
#. Sign-off runs with a configuration of its own
   (``signoff/tawny_mc_metal_rev<n>.toml``). Its ``[frozen]`` table starts
   from the base's routed database and keeps ``base_layers``, ``pins``,
   ``pin_order`` and ``outline``. ``equiv`` compares the final netlist with
   a new synthesis of the RTL after the patch, and the bench reads the new
   metal revision.

The procedure is qualified on release 1.3's database by metal revision 1,
which moves bit 0 of the metal field from its TIELOx1 to its TIEHIx1 cell,
in its own build folder and with a whole sign-off run against
``signoff/tawny_mc_metal_rev1.toml``. Metal revision 1 is not released.

8 Clock plan
============

The ``clk_core`` pin is on the south edge at the west corner, where the
chip's clock spine ends below the row. An M7 trunk runs from the pin to the
die centre and feeds a balanced tree. The tree uses SLVT BUFx12-class
buffers and SLVT clock gates, named for the tree alone, so that the
flip-flops are not forced to SLVT and the SLVT share stays within its
limit. Clock wire is planned on M5 to M7. The targets and the plan's
estimates are listed below.

.. table:: Clock targets

   ===============================  =====================  ======================
   Item                             Target                 Estimate
   ===============================  =====================  ======================
   Insertion delay from the pin     at most 350 ps         about 315 ps (SLVT),
                                                           about 450 ps in RVT
   Skew over the sinks              at most 80 ps          to be measured
   SRAM clock pins                  about 22 ps early      to be measured
   SLVT share                       at most 28% of cells   to be measured
   ===============================  =====================  ======================

Skew is measured over the sinks of the tree, which are the clock pins of
flip-flops, latches and SRAMs. The clock pin of a clock gate is a point
inside the tree, like the input of a buffer. Its arrival is held by the
clock-gating setup and hold checks and by the insertion limit, which
applies to every clock pin. A gate sits one or more tree stages above its
registers and is clocked early by design (its enable budget in section
10.1 allows for that), so counting its pin would measure the depth of the
tree and not the spread that the paths between registers see. The skew
check reports the spread over every clock pin as well, for reference.

The farthest sinks are the output registers at the north-east corner and
the residual pair at the east end of the SRAM row. Every instance has the
same tree, so abutted instances see the same latency at their return
registers.

The SRAM clock pins are taken off the tree about 22 ps ahead of their
neighbours. The SRAM needs 50 ps of hold at FF, the hold uncertainty is
8 ps and the launching flip-flop gives 36 ps of clock-to-output, which
leaves 50 + 8 - 36 = 22 ps to be covered. The early clock also helps the
read path, and the address, enable and write data paths pay for it in
setup.

9 Power grid
============

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins. M8 and M9 carry the chip's grid. The SRAM supply pins
on M4 are strapped by M5 over each SRAM.

The static IR analysis feeds the grid at the crossings of the M7 straps
with the chip's M8 straps, at the pitch stated in the *Tawny-MC
integration notes*, and not along the whole M7 pin. It takes each SRAM at
1.5 mW, which the power check adds to the clock energy of the SRAM's
Liberty (1.345 pJ an edge, about 5.7 mW when both ports are clocked every
cycle), so the SRAM figure is a bound from above. The limit of 3% a rail is
the block's own share of the chip's drop.

10 Timing budgets
=================

10.1 Stage budget
-----------------

The logic of one stage is derived at SS from the budget below. Derates are
5% on cells and nets and 10% on the SRAMs, whose model is typical only.

.. table:: Stage budget at SS

   ==========================================  ===============  ====================
   Item                                        Flip-flop (ps)   Clock-gate enable
                                                                (ps)
   ==========================================  ===============  ====================
   Period                                      943              943
   Setup uncertainty                           -30              -30
   Clock-to-output, SDFHx1                     -111             -111
   Setup of the endpoint                       -33              -67
   Gate clocked one tree stage earlier (est.)                   -56
   OCV on the unshared clock path              -25              -25
   Skew allowance                              -80              -80
   Logic, derated 5%                           -525 (500)       -473 (450)
   Left for wire                               139              101
   ==========================================  ===============  ====================

Logic is therefore planned at 500 ps a stage and at 450 ps into a
clock-gate enable. That is about two 12-bit carry-propagate additions, or
one wide multiplexer and one addition. The 139 ps for wire matters most for
the tap distribution and the 8-tap operands, which draw samples across the
width of the lane array.

10.2 Port budgets
-----------------

Port budgets are counted from the mean clock arrival at the registers, so
the insertion delay is not charged to them. Drivers are BUFx4_ASAP7_75t_R
and loads 10 fF. The budgets are listed below.

.. table:: Port budgets

   ======================  =====  =======================  =======================
   Ports                   Mode   Input delay (min, max)   Output delay (min, max)
   ======================  =====  =======================  =======================
   ``ref_in_*``            func   -20 ps, 330 ps
   ``ref_out_*``           func                            0, 330 ps
   ``cmd_*``, ``res_*``    func   0, 425 ps                0, 425 ps
   ``req_*``, ``pix_*``    func   0, 470 ps                0, 470 ps
   ``apb_*``               func   0, 35% of 5 ns           0, 35% of 5 ns
   ``scan_*``              func   0, 35% of the period     0, 35% of the period
   every port              shift  0, 3.5 ns                0, 3.5 ns
   ======================  =====  =======================  =======================

The return budgets are equal on both edges, because the output of one
instance is the input of its neighbour. Each instance keeps 943 - 330 =
613 ps for the half width between its pin and the mid-width register. The
-20 ps on ``ref_in`` covers the 20 ps between the clock pins of abutted
instances. It asks about 42 ps from pin to register at FF on all 265 bits,
which the wire gives in part and hold buffers give the rest. ``inst_id``
and the resets are static or asynchronous inputs with a bounded delay.

``clk_core`` and ``clk_apb`` are asynchronous to each other. Every path
between them passes a handshake whose holding register is stable before the
synchronized request is seen. Those paths are therefore bounded by a
maximum delay of one core period (943 ps) instead of a setup check between
the two clocks.

10.3 Fix through a spare cell
-----------------------------

A path moved to a spare 30 um away gets up to 60 um of extra signal wire,
there and back. At the platform's signal wire of 32.3 ohm and 0.173 fF a
micrometre that is 1.94 kohm and 10.4 fF. OpenSTA timed this at SS with
the kit's LVT Liberty: an INVx1 drives a spare NAND2x1 (other input high)
whose output runs 60 um of wire, modelled as a 20-segment RC ladder, into
one NAND2x1 input. The worst arrival at the receiving gate's output was
compared with the same spare without wire and with a direct connection
without spare. The costs, before the 5% derate of section 10.1, are listed
below.

.. table:: Cost of a spare 30 um away at SS

   ===============================================  ==========  =============  ===================
   Case                                             Delay (ps)  Share of the   Share of the wire
                                                                943 ps period  allowance, 139 ps
   ===============================================  ==========  =============  ===================
   RC delay of the 60 um wire alone                 11.7        1.2%           8.4%
   60 um of wire behind a spare NAND2x1             59.5        6.3%           43%
   Spare NAND2x1 and 60 um, against a direct        72.3        7.7%           52%
   connection
   Spare BUFx2 and 60 um, against a direct          59.1        6.3%           43%
   connection
   ===============================================  ==========  =============  ===================

An AND of an enable, the commonest one-gate fix, needs an AO22x1 with
its second pair held low, since the clusters have no AND2. Timed the same
way, it costs 87.7 ps against a direct connection with the 60 um after
the spare, and 93.7 ps with 30 um before and 30 um after it. The enable
net's new 30 um branch also slows that net's other loads by about 32 ps
behind an INVx1. Most of the cost is the x1 gate charging 10.4 fF (its
delay rises from 16 ps to 65 ps), not the wire's own RC. A fix through a
spare at the 30 um limit therefore takes half to two thirds of a stage's
wire allowance, and a path with less slack than that needs a nearer spare
or a stronger one. An input that must be held high (the second input of a
NAND2 used as an inverter, for example) is taken from a spare inverter,
whose output is high with its input on the tie net.

11 Sign-off
===========

The level is signed off with ``signoff`` in both modes, against the limits
in ``signoff/tawny_mc.limits.toml``. The project's own scripts cover the
scan shift simulation through every chain, a four-state reset simulation,
utilization, clock insertion and skew, the SLVT share, the Liberty models
at SS, TT and FF against the extracted timing (every boundary arc within
10 ps), and the two-instance abutment check at SS and FF with 20 ps between
the clock pins. The Liberty views are written one corner a session from an
SDC without a driving cell on the clock, because that cell would add about
25 ps to every arc.

From release 1.3 an own check also holds the spare cells of section 7.5 to
three rules: every register lies within 30 um (Manhattan) of a spare
flip-flop, the spare gates are at least 1% of the placed standard cells,
and every spare keeps its master, place, orientation and tie connections
from the spare stage through the final database of the base flow. A
metal-only change (section 7.6) is signed off by a run of its own, with
the configuration of that change.

The workload run prints ``FIGURE mb_cycles`` and ``FIGURE lanes``, and the
locked goal holds ``mb_cycles * lanes / 8`` to 256.

The figures below are estimates until the runs named beside them, whose
results are recorded in ``runs/``.

.. table:: Estimates and the runs that fix them

   ======================================  ==========================================
   Figure                                  Fixed by
   ======================================  ==========================================
   Cell counts (section 2)                 Trial synthesis
   Outline and regions (section 7)         Trial synthesis and the placement run
   Cycles per macroblock (section 5)       Workload run
   Fetch time per macroblock (section 4)   Workload run
   Insertion delay and skew (section 8)    Clock tree run
   Static IR drop (section 9)              IR run
   Spare distance and clock (section 7.5)  Release run of release 1.3
   Timing resting on the SRAM model        Remains an estimate (typical-only model)
   ======================================  ==========================================
