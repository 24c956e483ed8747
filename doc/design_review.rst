.. ===========================================================================
.. design_review.rst  Tawny-MC design review findings and their cover
.. ===========================================================================

######################
Tawny-MC design review
######################

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. Each
fault that could be shown with a failing case is listed below with its
severity, the fix now in the design or the reason for none, and the test
or flow run that covers it. Rows 1 to 8 are the serious findings and rows
9 to 22 the minor ones. Rows 23 to 25 are later cases found against the
interface specification, held to the same standard. Rows 26 to 34 come
from the review of the area and power recovery plan of release 1.2
(*Tawny-MC unit-level description*, section 5), made before its RTL
changed; row 26 is a fault of release 1.1 that the review found. Rows 35
to 42 come from the review of the release 1.3 plan (spare cells, the
REVISION register and the metal-only change, *Tawny-MC block
specification*, sections 7.5, 7.6 and 10.3), made before its RTL and flow
changed.

The findings and their cover are given in the table below. The last column
names the planned test, by the run names of the *Tawny-MC verification
plan* or by the flow stage, and the results are recorded in ``runs/``.

.. table:: Findings

   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | No. | Finding                                  | Severity | Fix or reason for none                     | Covered by           |
   +=====+==========================================+==========+============================================+======================+
   | 1   | The return bus has no ready. A 17-row    | Serious  | Each request carries a beat interval. The  | workload, badfabric  |
   |     | frame luma window returned one beat a    |          | fetch generator keeps every bank at one    |                      |
   |     | cycle brings each luma bank 3 words      |          | word a cycle or less (2 cycles for a split |                      |
   |     | every 2 cycles against one write a       |          | luma window, 3 for a window in one bank),  |                      |
   |     | cycle, and a 9-row chroma window puts 27 |          | with a three-word staging FIFO for each    |                      |
   |     | words into one bank in 9 cycles. Staging |          | bank. A beat that finds its FIFO full is   |                      |
   |     | whole windows would take 10,000 to       |          | dropped whole, counted and flagged.        |                      |
   |     | 16,500 flip-flops.                       |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 2   | Clamping a window at the picture edge    | Serious  | Only the part of a window inside the       | mpeg4 (all four      |
   |     | moved it instead of repeating the edge.  |          | picture is requested. The cut rows and     | edges), gmc          |
   |     | MPEG-4 macroblock (0,0) with quarter-pel |          | columns are kept in the slot table, cut    |                      |
   |     | vector (-10,-6) needs window columns -3  |          | columns take the edge sample and the edge  |                      |
   |     | to -1 equal to column 0. A window moved  |          | row is repeated at the row fetch, before   |                      |
   |     | to (0,0) predicts all 256 luma samples 3 |          | mirroring.                                 |                      |
   |     | columns and 2 rows off.                  |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 3   | A core reset alone lost the              | Serious  | The instance number comes from the         | core_reset,          |
   |     | configuration, so the instance tagged    |          | ``inst_id`` tie-off pins. The register     | apb_reset            |
   |     | its requests as instance 0 and collided  |          | file sends its whole configuration after   |                      |
   |     | with a live neighbour. An APB reset      |          | either reset, and the core accepts no      |                      |
   |     | during a handshake could load a word of  |          | command and issues no request until it has |                      |
   |     | mixed bits.                              |          | arrived. Handshake holding registers have  |                      |
   |     |                                          |          | no reset.                                  |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 4   | ASAP7 has no scan flip-flop with an      | Serious  | Port handshake flip-flops and the capture  | async_reset, on RTL  |
   |     | asynchronous clear. A reset asserted     |          | enable are DFFASRHQNx1 behind a scan       | and netlist          |
   |     | between edges with ``cmd_valid`` and     |          | multiplexer, cleared at once by the        |                      |
   |     | ``cmd_ready`` high completes a transfer  |          | synchronized reset. Every other control    |                      |
   |     | at the same edge that clears the FIFO,   |          | flip-flop resets synchronously, and each   |                      |
   |     | and the command is lost.                 |          | clock runs at least 4 cycles in reset.     |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 5   | Legal GMC warps can have footprints      | Serious  | The warp generator cuts each block row     | gmc                  |
   |     | wider than a beat or larger than a slot. |          | into segments until every segment window   |                      |
   |     | Two points zooming 4x give 30 x 30       |          | fits one beat and one slot. The throughput |                      |
   |     | samples for one 8x8 block, up to 5 words |          | target does not cover such warps.          |                      |
   |     | a row and 150 words.                     |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 6   | A stage of 600 ps of logic leaves no     | Serious  | Logic is planned at 500 ps a stage and 450 | placement run        |
   |     | room for wire. Into a clock-gate enable  |          | ps into a clock-gate enable, from the      | (timing at SS)       |
   |     | only 943 - 30 - 111 - 67 - 56 - 25 - 630 |          | stage budget of the block specification,   |                      |
   |     | = 24 ps remain.                          |          | section 10.1.                              |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 7   | The regions did not match their loads.   | Serious  | The residual pair moved into the SRAM row  | placement run        |
   |     | The lane band started at 67%, the        |          | and the fetch generator into the return    | (density by region)  |
   |     | control band at 64% and the return band  |          | band. The lane band is 68 um and the       |                      |
   |     | at 22%.                                  |          | control band 27 um, in an outline of about |                      |
   |     |                                          |          | 122 x 155 um.                              |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 8   | Clock insertion from the corner pin did  | Serious  | The tree uses SLVT BUFx12-class buffers    | clock tree run       |
   |     | not close in RVT (about 450 ps against   |          | and clock gates named for it alone, with   |                      |
   |     | 350), and early SRAM clocks used half of |          | clock wire on M5 to M7. SRAM clocks are    |                      |
   |     | the 80 ps skew.                          |          | taken about 22 ps early.                   |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 9   | ``RETURN_QUIET`` must cover the fabric's | Minor    | The integration notes require every beat   | core_reset (stale    |
   |     | worst-case return latency, which the     |          | within 512 core cycles of its request, the | beats counted)       |
   |     | plan did not state.                      |          | reset value of ``RETURN_QUIET``.           |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 10  | At ``LANES`` = 10 four instances would   | Minor    | None needed in this build of 8 lanes. The  | None (no 10-lane     |
   |     | ask 208 beats in 205 cycles.             |          | integration notes state that the bus, not  | build)               |
   |     |                                          |          | the lanes, limits a row of 10-lane         |                      |
   |     |                                          |          | instances.                                 |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 11  | MPEG-4 encoders alternate                | Minor    | Picture parameters travel with each        | mpeg4 (both rounding |
   |     | ``vop_rounding_type`` between P-VOPs,    |          | macroblock.                                | types)               |
   |     | and the next fetch overlaps the current  |          |                                            |                      |
   |     | macroblock, so a global rounding setting |          |                                            |                      |
   |     | would be applied to the wrong            |          |                                            |                      |
   |     | macroblocks.                             |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 12  | After a core reset the command and       | Minor    | The sources must restart at a picture      | core_reset           |
   |     | residual sources cannot resume in the    |          | start, as the interface specification and  |                      |
   |     | middle of a picture.                     |          | the integration notes state.               |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 13  | A write acknowledged just before a core  | Minor    | No write-one command crosses to the core.  | core_reset, regs     |
   |     | reset can be applied twice, once before  |          | The configuration holds levels only.       |                      |
   |     | and once in the configuration sent       |          |                                            |                      |
   |     | again.                                   |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 14  | Reading chroma component by component    | Minor    | None needed. With blocks computed in       | workload             |
   |     | would need 54 row reads in the 36 cycles |          | output order, blocks 4 and 5 each read     |                      |
   |     | that the plan allowed.                   |          | their 9 rows again, which takes 54 cycles  |                      |
   |     |                                          |          | with both chroma banks and stays within    |                      |
   |     |                                          |          | the 256-cycle budget.                      |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 15  | Field and dual-prime prediction can put  | Minor    | None. The target covers frame prediction   | mpeg2 (function      |
   |     | two windows into one bank and take up to |          | only, and the block specification says so. | only)                |
   |     | 1.6 times as long.                       |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 16  | A B-VOP direct macroblock with four      | Minor    | None. The integration notes state the bus  | mpeg4 (function      |
   |     | vectors in each direction needs 90       |          | load.                                      | only)                |
   |     | beats, beyond the row's bus if every     |          |                                            |                      |
   |     | instance needs it at once.               |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 17  | MPEG-4 vectors need rebuilding from      | Minor    | The command carries the median predictor,  | mpeg4                |
   |     | motion_code, motion_residual and f_code  |          | and the vector decoder applies the range   |                      |
   |     | with range wrap, around a median         |          | wrap of both standards.                    |                      |
   |     | predictor from neighbours that live      |          |                                            |                      |
   |     | upstream.                                |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 18  | GMC chroma cannot be interpolated at     | Minor    | GMC chroma is warped per pixel with its    | gmc                  |
   |     | half-pel like the other MPEG-4 chroma.   |          | own offsets and shift.                     |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 19  | The early SRAM clock helps the read path | Minor    | Accepted. The 22 ps is charged to those    | clock tree run,      |
   |     | but takes setup from the address, enable |          | paths in the routed timing.                | routing run          |
   |     | and write data paths.                    |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 20  | The -20 ps minimum input delay on        | Minor    | The wire to the mid-width register gives   | routing run (hold at |
   |     | ``ref_in`` asks about 42 ps from pin to  |          | part of it and hold buffers the rest.      | FF), abutment check  |
   |     | register at FF on all 265 bits.          |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 21  | The SRAM Liberty charges 1.345 pJ a      | Minor    | The SRAM wrappers gate each port's clock   | IR run               |
   |     | clock edge, about 5.7 mW an SRAM clocked |          | with its enable.                           |                      |
   |     | every cycle, and the 1.5 mW of each SRAM |          |                                            |                      |
   |     | is added on top.                         |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 22  | A driving cell on the clock in the SDC   | Minor    | The Liberty views are written from an SDC  | Liberty check        |
   |     | that writes the Liberty views adds about |          | without a driving cell on the clock.       |                      |
   |     | 25 ps to every arc.                      |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 23  | Two fetches into one bank's staging FIFO | Serious  | The fabric contract (interface             | badfabric, and the   |
   |     | overflow it when the fabric interleaves  |          | specification, section 7.2) requires       | drop rule in every   |
   |     | the beats of two requests or packs them  |          | answers in order, no interleaving and at   | run                  |
   |     | closer than their intervals.             |          | least 3 cycles between requests. A beat    |                      |
   |     |                                          |          | that finds its FIFO full is dropped and    |                      |
   |     |                                          |          | flagged.                                   |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 24  | The first fetch of a picture can read    | Serious  | The PICTURE barrier of the interface       | barrier              |
   |     | reference pixels that the previous       |          | specification, section 3.2, with the write |                      |
   |     | picture has not yet written.             |          | ordering stated in the integration notes.  |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 25  | A core reset shorter than an APB cycle   | Serious  | The core raises a configuration-needed     | short_reset          |
   |     | can be missed by the register file,      |          | level, not a pulse, held until the         |                      |
   |     | which then never sends the               |          | configuration arrives (interface           |                      |
   |     | configuration, and ``cmd_ready`` stays   |          | specification, section 2.1).               |                      |
   |     | low for ever.                            |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 26  | Release 1.1 adds the chroma component    | Serious  | The byte offset carries 8 bits from the    | cr_right_edge, with  |
   |     | offset to the saturated byte offset in 7 |          | moment cc is added (s3_xoff and the tag    | and without stalls   |
   |     | bits, so a Cr window far to the right of |          | stages), so it cannot wrap. Release 1.1    | (corner-case bench)  |
   |     | the picture (offset +63, cc = 1) wraps   |          | failed the case with 16 errors in block 5; |                      |
   |     | to -64 and every Cr select clamps low.   |          | release 1.2 passes it.                     |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 27  | Cutting the GMC datapath to 34 bits      | Serious  | The word is 40 bits and the position after | gmc_out_of_picture,  |
   |     | relied on macroblocks lying inside the   |          | the plane shift 29 bits, so the warp stays | gmc_widest,          |
   |     | picture, which neither the interface nor |          | exact for every value of the MB word's     | gmc_widest_narrow,   |
   |     | the parser guarantees; an MB of (29,     |          | fields and of the trajectory fields (block | gmc_widest_2048      |
   |     | 109) in a 16 x 2048 picture with three   |          | specification, section 2, tables of GMC    |                      |
   |     | extreme points wraps.                    |          | warp widths).                              |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 28  | A synchronous reset behind a clock gate  | Serious  | Every gated group that keeps a synchronous | core_reset,          |
   |     | acts only in a cycle whose enable is     |          | reset has the inverted reset in its gate   | apb_reset,           |
   |     | high, so a core reset with no load       |          | enable.                                    | async_reset, four-   |
   |     | pending would leave gated control state  |          |                                            | state reset          |
   |     | (slot busy flags, remaining counts)      |          |                                            | simulation           |
   |     | unchanged.                               |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 29  | The GMC warp's microcode word, gated by  | Serious  | The word's gate enable also holds while    | gmc_first_after_rese |
   |     | running, is never loaded during reset,   |          | the core is in reset and at each start, so | t (corner-case       |
   |     | so after power-up the first setup step   |          | the word matches its counter from the      | bench), gate-level   |
   |     | can execute a stale word.                |          | first cycle.                               | runs from random     |
   |     |                                          |          |                                            | starts               |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 30  | Sharing the GMC position arithmetic      | Minor    | Eight shared units compute one lane each a | gmc, workload        |
   |     | between lanes makes a GMC job wait while |          | cycle, which keeps the saving of the       | (mb_cycles)          |
   |     | its positions are computed: with two     |          | registers between difference and select;   |                      |
   |     | shared units the gmc run took 2.2% more  |          | the gmc run takes 146,555 cycles against   |                      |
   |     | cycles, and the plan had estimated 2     |          | 146,449 (0.07% more). No target covers     |                      |
   |     | cycles a job.                            |          | GMC, and the workload's 186 cycles are     |                      |
   |     |                                          |          | unchanged.                                 |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 31  | The plan cited a section of the block    | Minor    | The block specification, section 2, gives  | Document check       |
   |     | specification for the GMC widths that    |          | the input ranges and the width of every    |                      |
   |     | did not exist, and the range it relied   |          | quantity with its bound.                   |                      |
   |     | on was written nowhere.                  |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 32  | The release 1.1 outline with about 10%   | Serious  | The core stays at the outline frozen for   | check-floorplan in   |
   |     | fewer cells starts near 48% utilization, |          | release 1.1, sized for its netlist at 53%  | CI, check-           |
   |     | and the floorplan check held the start   |          | (run F1). The floorplan and utilization    | utilization          |
   |     | to 53% within half a point.              |          | checks hold the core to that size and the  |                      |
   |     |                                          |          | starting utilization to at most 53%.       |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 33  | The plan's power items add up to about   | Minor    | Each item carries its estimate from run    | Sign-off power check |
   |     | 2.2 to 2.3 mW against the 2.5 mW needed. |          | A1, and the release run measures the power | of the release run   |
   |     |                                          |          | on the workload against 48.2 mW.           |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 34  | The plan described the crossbar as a     | Minor    | Section 5.1 of the unit-level description  | Placed timing at SS  |
   |     | decoded AND-OR, while the design         |          | describes the built design. Tag stage 4 is |                      |
   |     | registers each select's index decoded (8 |          | held to the 500 ps stage budget at         |                      |
   |     | byte and 3 word bits) in tag stage 4,    |          | placement.                                 |                      |
   |     | after the clamp.                         |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 35  | The spare stage set dont_touch on every  | Serious  | The spare flip-flops are placed FIRM       | Tree stage of the    |
   |     | spare, and the tree stage then has to    |          | without dont_touch until the tree stage    | release run, spare   |
   |     | hang each spare flip-flop's CLK on a     |          | has hung them on leaf nets, and dont_touch | check on the final   |
   |     | leaf net. With one dont_touch SDFHx1 on  |          | is set on them at the end of that stage.   | database             |
   |     | clk_core in release 1.2's placed         |          | Spare gates, ties and tie nets carry it    |                      |
   |     | database, clock_tree_synthesis stopped   |          | from the spare stage on. The spare check   |                      |
   |     | with ODB-0370 (disconnect of a term of a |          | holds master, place, orientation and tie   |                      |
   |     | dont_touch instance); the tree stage's   |          | pins from the spare stage to the final     |                      |
   |     | own moves of registers to leaf nets fail |          | database.                                  |                      |
   |     | the same way.                            |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 36  | The metal change cuts pins of dont_touch | Serious  | The metal stage clears dont_touch on       | Metal revision 1     |
   |     | objects: on release 1.2's routed         |          | exactly the instances and nets of the      | qualification run    |
   |     | database, disconnecting a dont_touch tie |          | change list, makes the edit and sets it    |                      |
   |     | cell's pin gave ODB-0370 and taking a    |          | again.                                     |                      |
   |     | load off a dont_touch net ODB-0372, so   |          |                                            |                      |
   |     | revision 1 and any spare fix would stop  |          |                                            |                      |
   |     | at their first edit.                     |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 37  | The plan kept both tie cells of each     | Serious  | Both cells of the wrapper carry a keep     | Synthesis netlist of |
   |     | metal bit without saying how. Synthesis  |          | attribute, and the spare stage fails       | the release run;     |
   |     | of the wrapper with VALUE 0,1,0,0 kept 4 |          | unless all eight exist. With the attribute | metal revision 1     |
   |     | tie cells, not 8, so the base would lack |          | removed, synthesis dropped the four        | frozen check         |
   |     | the cell that revision 1 connects, and   |          | TIEHIx1 cells.                             | (cells_added 0)      |
   |     | the frozen base_layers check would fail. |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 38  | The cost table timed a NAND2x1 with one  | Minor    | Section 10.3 gives the AO22x1 rows. A      | Timing deck of       |
   |     | input high, which is an inverter. An AND |          | constant 1 is taken from a spare inverter, | section 10.3         |
   |     | of an enable needs an AO22x1 (the        |          | whose output is high with its input on the |                      |
   |     | clusters have no AND2), and took 87.7 ps |          | tie net.                                   |                      |
   |     | more than a direct connection at SS      |          |                                            |                      |
   |     | (93.7 ps with the spare between the      |          |                                            |                      |
   |     | ends), 63 to 70% of the 139 ps wire      |          |                                            |                      |
   |     | allowance. A NAND2, AOI21 or OAI21 input |          |                                            |                      |
   |     | that must be high had no source, since   |          |                                            |                      |
   |     | the clusters have tie-low cells only.    |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 39  | No spare flip-flop has an asynchronous   | Minor    | Section 7.5 states the limit and the       | Document check       |
   |     | clear, so a fix that needs one more      |          | recipe for a synchronous reset. A fix that |                      |
   |     | register of the reset kind of the ten    |          | needs an asynchronously reset register is  |                      |
   |     | DFFASRHQNx1 (which must fall at reset    |          | an all-layer change.                       |                      |
   |     | without a clock edge) cannot be made in  |          |                                            |                      |
   |     | metal. A synchronously reset register    |          |                                            |                      |
   |     | needs an extra AO22x1 or NOR2x1 for the  |          |                                            |                      |
   |     | reset and an inverter for QN, about 90   |          |                                            |                      |
   |     | ps more.                                 |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 40  | The specification said every flip-flop   | Minor    | Section 6.4 names the spare flip-flops as  | Scan shift           |
   |     | but the reset synchronizer stages is on  |          | off the chains. The stitcher, the reorder  | simulation, check-   |
   |     | a chain, which the 144 spare flip-flops  |          | step and the chain checks leave out cells  | floorplan            |
   |     | are not, and a chain check that counts   |          | named spare_*.                             |                      |
   |     | SDFHx1 cells would fail.                 |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 41  | The register table gave REVISION's reset | Minor    | The table states that METAL equals the tie | regs run of the      |
   |     | as 0x00001300, so a bench written from   |          | wrapper's parameter, a change connects the | bench at revision 0  |
   |     | it fails at revision 1 (0x00001301), and |          | bit to the cell of its new value, and the  | and 1                |
   |     | a change was worded as moving a bit from |          | bench takes the expected METAL from one    |                      |
   |     | its tie-low to its tie-high cell, which  |          | parameter that the change's patch sets.    |                      |
   |     | is wrong for a return to 0.              |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 42  | The margin section aimed at +10 ps hold  | Minor    | Port input paths are repaired at the tree  | Release run, port    |
   |     | at FF at sign-off without a figure for   |          | stage with 15 ps more hold margin than the | hold report          |
   |     | the tree stage, while run V7's           |          | 12 ps of the rest (27 ps at FF), and the   |                      |
   |     | scan_in[5] path lost about 5 ps after it |          | release run reports the tree-stage         |                      |
   |     | and other port paths up to 25 ps.        |          | estimate against sign-off for every port   |                      |
   |     |                                          |          | path.                                      |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 43  | The floorplan sets dont_touch on the     | Serious  | The spare stage lifts the flag on the      | check-spares         |
   |     | eight revision tie cells, and            |          | revision ties around its global_connect    | (supplies), seen to  |
   |     | global_connect skips a dont_touch cell   |          | and sets it again. The spare check fails   | fail on the placed   |
   |     | (ODB-0383). In the first release run of  |          | on any supply pin of a spare or a revision | database of the      |
   |     | release 1.3 their 16 VDD and VSS pins    |          | tie that is on no net.                     | stopped run          |
   |     | were on no net after placement, which    |          |                                            |                      |
   |     | LVS and the power grid would not accept. |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 44  | Detailed routing on the routed base      | Serious  | The metal stage and the routed ECO catch   | Metal revision 1 on  |
   |     | stopped with DRT-1231 on a pin of an     |          | the stop, read the pins from the router's  | run V8's database    |
   |     | untouched net                            |          | log, add their nets to a list and run      | (second attempt      |
   |     | (u_apb_regs.snap_stale[1]/SE, on the     |          | again with those nets' wires removed too,  | routed)              |
   |     | scan enable tree), both in metal         |          | at most four attempts. A stop for any      |                      |
   |     | revision 1 and in the routed ECO after   |          | other reason still fails the stage.        |                      |
   |     | one clock move on run V8's database, so  |          |                                            |                      |
   |     | neither could write its database.        |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 45  | The configuration of metal revision 1    | Serious  | ``[frozen] layers`` lists M8, M9, V7 and   | Run Q1, frozen alone |
   |     | listed M1 to M7 and V1 to V6 under       |          | V8, the layers that a metal-only change    | with the corrected   |
   |     | ``[frozen] layers``, which holds the     |          | must leave as they are.                    | configuration: 8 of  |
   |     | listed layers unchanged, so any metal    |          |                                            | 8                    |
   |     | change failed the frozen check (11 layer |          |                                            |                      |
   |     | items on run V8's database).             |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 46  | The row fetch reserved an output queue   | Serious  | The entry is reserved, and its credit      | avg_backpressure run |
   |     | entry only at the op that completes a    |          | awaited, at the op that writes the first   | of the corner-case   |
   |     | row's record. With eight finished rows   |          | part of a record. The workload stays at    | bench                |
   |     | waiting behind a low pix_ready or        |          | 186 cycles.                                |                      |
   |     | missing residuals, the first prediction  |          |                                            |                      |
   |     | of a bidirectional or dual-prime row     |          |                                            |                      |
   |     | wrote its samples into the head entry    |          |                                            |                      |
   |     | (release 1.2 and the 1.3 candidate).     |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 47  | STATUS bits rose only when a snapshot's  | Serious  | The status word carries one event bit per  | status_events runs   |
   |     | count exceeded the previous one, so a    |          | kind, and the request, acknowledge         | at 5.0 and 13 ns,    |
   |     | count cleared by a core reset or held at |          | synchronizer and event bits are reset only | status-crossing-sim  |
   |     | 0xFFFF set no bit, and the core reset    |          | by the APB reset, released in the core     |                      |
   |     | cleared the core side of the status      |          | domain.                                    |                      |
   |     | handshake while the register file could  |          |                                            |                      |
   |     | be sampling the holding register.        |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 48  | The routed ECO read an endpoint's slack  | Serious  | The ECO takes the least slack over every   | Run V9: -7.0 to      |
   |     | from the first path group returned, and  |          | group of the endpoint.                     | +32.6 ps on the same |
   |     | the slot registers' maximum-delay paths  |          |                                            | endpoint             |
   |     | from inst_id hid a clk_core setup miss   |          |                                            |                      |
   |     | of 7.0 ps (run V9a).                     |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 49  | check-liberty read an input's block arcs | Minor    | The check reads one path for every         | Run V9, every arc    |
   |     | from ten paths a group in slack order,   |          | endpoint of the input's cone.              | within 2.8 ps        |
   |     | and failed inst_id by 16.7 ps at TT      |          |                                            |                      |
   |     | although the model was right (run V9).   |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 50  | The routed ECO's port register move      | Minor    | Open: weigh the move's extra load and      | None yet; likely     |
   |     | checks the moved register's four slacks  |          | rerouting against the hold of the net's    | cause, not confirmed |
   |     | but not the other loads of the leaf net  |          | other loads, or run the hold swaps after   | by a trial           |
   |     | it joins. In run V9 a register on that   |          | the move.                                  |                      |
   |     | net ended at +5.2 ps hold at FF where    |          |                                            |                      |
   |     | the ECO had read +9.7 ps.                |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
   | 51  | An APB reset pulse shorter than the four | Minor    | None needed within the specification: no   | A trial copy of the  |
   |     | APB cycles that interface section 2.1    |          | snapshot is taken, the holding register    | status handshake     |
   |     | asks for can end before status_seen is   |          | carries no event, and the handshake        | simulation; no run   |
   |     | cleared at an APB edge, while the core   |          | recovers by itself. The four-cycle rule    | of the project       |
   |     | side is already released, so the core    |          | stands.                                    |                      |
   |     | completes a handshake that the register  |          |                                            |                      |
   |     | file never saw (3 of 10 pulses of 0.4 ns |          |                                            |                      |
   |     | at a 13.1 ns APB clock).                 |          |                                            |                      |
   +-----+------------------------------------------+----------+--------------------------------------------+----------------------+
