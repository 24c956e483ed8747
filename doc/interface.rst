.. ===========================================================================
.. interface.rst  Tawny-MC ports, commands, fabric and registers
.. ===========================================================================

################################
Tawny-MC interface specification
################################

Tawny-MC rebuilds motion vectors from macroblock commands, fetches the
reference windows that they point to from the SoC memory fabric,
interpolates them and adds the residuals. Everything that can be seen at the
ports and registers is defined here. The reference model
(``model/tawny_model.py``) computes exactly what this document defines and
is the tie-breaker for arithmetic. Timing between transfers is free unless a
rule below fixes it, but the order and value of every transfer is fixed.

Standards are cited by number and clause: ISO/IEC 13818-2 (MPEG-2 video) and
ISO/IEC 14496-2 (MPEG-4 visual). The parity-split window storage and the
vector decoder follow *A Block-Level Pipeline MPEG-2 Decoder* (the reference
dissertation), sections 3.4.3 and 4.5.4.

1 Ports
=======

All ports are synchronous to ``clk_core`` except the APB group, which is
synchronous to ``clk_apb``. Every output is driven by a flip-flop. The
parameter ``LANES`` is 8 in this build.

.. table:: Ports

   ===================  =====  =====  =========================================
   Port                 Dir    Width  Function
   ===================  =====  =====  =========================================
   clk_core             in     1      Core clock, 0.943 ns
   rst_core_n           in     1      Core reset, active low, asynchronous
   cmd_valid            in     1      Command word offered
   cmd_ready            out    1      Command word accepted when both high
   cmd_data             in     64     Command word (section 3)
   res_valid            in     1      Residual word offered
   res_ready            out    1      Residual word accepted when both high
   res_data             in     64     Four residual samples (section 6)
   req_valid            out    1      Fetch request offered
   req_ready            in     1      Fetch request taken when both high
   req_data             out    48     Fetch request (section 7)
   pix_valid            out    1      Reconstructed word offered
   pix_ready            in     1      Reconstructed word taken when both high
   pix_data             out    64     Eight reconstructed samples (section 8)
   ref_in_valid         in     1      Reference beat on the row bus
   ref_in_tag           in     8      Beat tag ``{instance, slot}``
   ref_in_data          in     256    32 reference samples
   ref_out_valid        out    1      ``ref_in_valid`` one cycle later
   ref_out_tag          out    8      ``ref_in_tag`` one cycle later
   ref_out_data         out    256    ``ref_in_data`` one cycle later
   clk_apb              in     1      APB clock, 5.0 ns or slower, asynchronous
   rst_apb_n            in     1      APB reset, active low, asynchronous
   apb_psel             in     1      APB3 select
   apb_penable          in     1      APB3 enable
   apb_pwrite           in     1      APB3 write
   apb_paddr            in     12     APB3 byte address
   apb_pwdata           in     32     APB3 write data
   apb_prdata           out    32     APB3 read data
   apb_pready           out    1      APB3 ready
   apb_pslverr          out    1      APB3 error, unmapped or unaligned address
   apb_irq              out    1      Interrupt, level, ``clk_apb`` domain
   scan_en              in     1      Scan shift enable
   scan_mode            in     1      Scan mode, bypasses reset synchronizers
   scan_in              in     16     Scan chain inputs
   scan_out             out    16     Scan chain outputs
   inst_id              in     2      Instance number, tied off by the SoC
   ===================  =====  =====  =========================================

A transfer on a valid/ready port happens at a rising clock edge at which
both are high. Once valid is high, it stays high and the data stays stable
until the transfer. Ready may rise and fall freely. The reference return
has no ready.

In functional mode ``scan_en`` and ``scan_mode`` are held low. Each
``scan_out`` bit is the output of the last flip-flop of its chain, so it
toggles in functional mode and carries no meaning outside scan shift.

2 Clocks and resets
===================

2.1 Reset of each domain
------------------------

``rst_core_n`` and ``rst_apb_n`` are asserted asynchronously and released
through a synchronizer in their own domain. Each clock must run for at
least four of its cycles while its reset is asserted. When a reset asserts,
the ready and valid outputs of its domain (``cmd_ready``, ``res_ready``,
``req_valid``, ``pix_valid``, ``apb_pready``) fall at once, without waiting
for a clock edge, so no port accepts or offers a transfer while the logic
behind it is in reset. The beat capture is disabled at once as well.

.. table:: Reset of one domain alone

   ============  ==============================================================
   Reset         Effect
   ============  ==============================================================
   rst_core_n    Clears the core. Commands, residuals, vectors, open windows
                 and output words in flight are lost. After release the core
                 sets its configuration-needed request, which stays set until
                 the register file has sent its whole configuration and the
                 core has taken it. Until then ``cmd_ready`` and
                 ``res_ready`` stay low and no request is issued. The fetch
                 generator then waits ``RETURN_QUIET`` core cycles before
                 its first request. A new ``RETURN_QUIET`` that reaches the
                 core during this wait applies to it at once, and ends it if
                 the core has already waited that long. A beat with this
                 instance's number that arrives while no slot is open is
                 dropped and counted as stale. The reference pass-through
                 register has no reset and keeps forwarding the row bus
                 throughout. The command and residual sources must restart
                 at a picture start.
   rst_apb_n     Clears the register file to its reset values, and the core
                 side of the status handshake (2.2). The register file then
                 sends its configuration to the core, which adopts it at the
                 next macroblock boundary. With ``CTRL.ENABLE`` at 0 the core
                 finishes the macroblocks whose commands it has accepted and
                 then accepts no command. ``apb_pready`` stays low during
                 reset.
   ============  ==============================================================

The configuration-needed request is a level, not a pulse, so a core reset
shorter than one APB cycle is still seen by the register file.

2.2 Crossings
-------------

Configuration moves from the APB domain to the core, and status moves back,
through four-phase request and acknowledge handshakes. A transfer takes
place on the rising request. The holding register of each handshake has no
reset, loads only while request and acknowledge are both low, and is
stable while the request is high. The core side of the status handshake is
cleared by ``rst_apb_n``, released in the core domain, and not by
``rst_core_n``, so a status transfer in progress completes through a core
reset. A reset of either side therefore never changes a holding register
while the other side can sample it, and never creates a transfer or a
mixed word. No write-one command crosses to the core.

3 Commands
==========

3.1 Command words
-----------------

A command is one 64-bit word. Bits 63 to 60 hold the opcode. Reserved bits
are ignored and should be zero. Signed fields are two's complement.

.. table:: Opcodes

   ======  ============  =====================================================
   Opcode  Name          Function
   ======  ============  =====================================================
   0x1     PICTURE       Starts a picture and sets its parameters
   0x2     GMC_POINT     One warping point of an MPEG-4 S-VOP
   0x3     MB            Starts a macroblock
   0x4     VECTOR        A coded vector of the current macroblock
   0x5     VECTOR_WHOLE  A whole vector of the current macroblock (MPEG-4)
   other   none          Ignored, sets ``STATUS.CMD_ERROR``
   ======  ============  =====================================================

The PICTURE word is laid out as follows.

.. table:: PICTURE (0x1)

   =======  ===============  =================================================
   Bits     Field            Meaning
   =======  ===============  =================================================
   59       standard         0 MPEG-2, 1 MPEG-4
   58:57    structure        3 frame, 1 top field, 2 bottom field (MPEG-4: 3)
   56       top_field_first  MPEG-2 frame pictures, used by dual prime
   55       quarter_sample   MPEG-4 quarter-pel luma vectors
   54       rounding_type    MPEG-4 ``vop_rounding_type`` (MPEG-2: 0)
   53:52    gmc_points       Warping points, 0 to 3 (0: no GMC)
   51:50    gmc_accuracy     0 to 3 for 1/2, 1/4, 1/8 and 1/16 pel
   49       second_field     MPEG-2 field picture that is the second field
   48       p_picture        Second field of a P frame (references its own
                             first field)
   47:44    f_code_fh        Forward horizontal f_code (MPEG-4: fcode_forward)
   43:40    f_code_fv        Forward vertical f_code (MPEG-4: ignored)
   39:36    f_code_bh        Backward horizontal f_code (MPEG-4: fcode_backward)
   35:32    f_code_bv        Backward vertical f_code (MPEG-4: ignored)
   31:20    width            Luma width in samples, 16 to 2048
   19:8     height           Luma frame height in rows, 16 to 2048
   =======  ===============  =================================================

``width`` and ``height`` are the luma frame size; ``width`` is even and
``height`` a multiple of 4. Chroma planes are 4:2:0,
``width/2`` by ``height/2`` (rounded down). In a field picture each field is
``height/2`` rows tall. MPEG-2 f_codes are 1 to 9 and MPEG-4 f_codes 1 to
7; the value 15 of MPEG-2 (unused direction) is accepted and never read.

.. table:: GMC_POINT (0x2)

   =====  ========  =======================================================
   Bits   Field     Meaning
   =====  ========  =======================================================
   59:58  index     Point 0 to 2
   31:16  du        Horizontal trajectory value, signed
   15:0   dv        Vertical trajectory value, signed
   =====  ========  =======================================================

A PICTURE with ``gmc_points`` = N must be followed by N GMC_POINT words,
indices 0 to N-1 in order, before the first macroblock. ``du`` and ``dv``
are the decoded sprite trajectory values ``du[i]`` and ``dv[i]`` of
ISO/IEC 14496-2 clause 7.8.4, in the range -16384 to 16383.

.. table:: MB (0x3)

   =====  ==========  ======================================================
   Bits   Field       Meaning
   =====  ==========  ======================================================
   59:52  mb_x        Macroblock column
   51:44  mb_y        Macroblock row (field rows in a field picture)
   43:42  direction   0 none (intra), 1 forward, 2 backward, 3 both
   41:39  motion      Motion type, table below
   38:33  cbp         Bit b set: block b carries residuals
   32     pmv_reset   MPEG-2: clear all predictors before this macroblock
   =====  ==========  ======================================================

A macroblock other than ``gmc`` must lie inside the picture: ``16 mb_x`` is
less than the width, and ``16 mb_y`` less than the height of the frame, or
of the field in a field picture.

.. table:: Motion types and the vectors that follow an MB word

   =====  ============  ================================  =====================
   Value  Name          Pictures                          Vectors per direction
   =====  ============  ================================  =====================
   0      frame         MPEG-2 frame, MPEG-4 (1MV)        1
   1      field         MPEG-2 frame (two field vectors)  2 in a frame picture,
                        and MPEG-2 field (16x16)          1 in a field picture
   2      16x8          MPEG-2 field                      2
   3      dual_prime    MPEG-2 frame and field, P only    1 (forward only)
   4      four_vector   MPEG-4 (4MV, and B-VOP direct)    4
   5      gmc           MPEG-4 S-VOP                      0 (forward only)
   =====  ============  ================================  =====================

The vectors follow the MB word immediately, forward ones first, each
direction in the order r = 0, 1, 2, 3. With ``direction`` 0 no vector
follows, the motion type is not checked and the prediction is zero, so the
output is the saturated residual. Motion types 6 and 7 announce one vector
per direction and suit no picture. A motion type that does not suit the
picture (for example 16x8 in a frame picture, or a dual prime with
direction other than forward) sets ``STATUS.CMD_ERROR`` and the macroblock
is predicted as ``frame`` (MPEG-2 in a field picture: ``field``) with its
first vector of each direction; the vectors that the MB word announced are
still consumed. A ``gmc`` macroblock that does not suit the picture announces
no vector, and each of its directions uses a VECTOR word whose fields other
than s are zero.

.. table:: VECTOR (0x4)

   =====  =====================  ===========================================
   Bits   Field                  Meaning
   =====  =====================  ===========================================
   59     s                      0 forward, 1 backward (checked against the
                                 expected order, ``CMD_ERROR`` on mismatch,
                                 and the word is used as the vector
                                 expected at its position)
   58:57  r                      Vector index (checked likewise)
   56     field_select           MPEG-2 ``motion_vertical_field_select``
   55:49  motion_code_h          Signed, -32 to 32
   48:41  motion_residual_h      Unsigned, ``f_code - 1`` bits used
   40:34  motion_code_v          Signed, -32 to 32
   33:26  motion_residual_v      Unsigned
   23:22  dmvector_h             MPEG-2 dual prime, signed -1 to 1
   21:20  dmvector_v             MPEG-2 dual prime, signed -1 to 1
   23:12  pred_h                 MPEG-4 predictor, signed (overlays dmvector)
   11:0   pred_v                 MPEG-4 predictor, signed
   =====  =====================  ===========================================

.. table:: VECTOR_WHOLE (0x5)

   =====  =====  ===========================================================
   Bits   Field  Meaning
   =====  =====  ===========================================================
   59     s      Direction, as in VECTOR
   58:57  r      Vector index, as in VECTOR
   23:12  mv_h   Whole vector, signed, in the picture's vector units
   11:0   mv_v   Whole vector, signed
   =====  =====  ===========================================================

VECTOR_WHOLE serves MPEG-4 B-VOP direct vectors and any other vector that
the source has already rebuilt. In an MPEG-2 picture it sets ``CMD_ERROR``
and is read as a VECTOR with zero motion codes. In a vector position, an
opcode other than 0x4 or 0x5 is read as a VECTOR and sets ``CMD_ERROR``.
Outside a vector position, VECTOR and VECTOR_WHOLE words are ignored and
set ``CMD_ERROR``.

3.2 Order and acceptance
------------------------

Commands take effect in the order accepted. ``cmd_ready`` is low while the
core has no configuration, while ``CTRL.ENABLE`` (as adopted) is 0, and
while the command FIFO is full. Configuration is adopted only between
macroblocks, never between an MB word and its last vector.

A PICTURE word is a barrier. The fetch generator issues no request for the
new picture until every reconstructed word of earlier pictures has been
taken at ``pix``. The memory fabric must order a read issued after that
point after the writes of those words, so that the first macroblocks of a
picture can reference the last macroblocks of the one before.

Picture parameters travel with each macroblock, so a PICTURE word may
follow the last macroblock of a picture at once.

4 Vector reconstruction
=======================

4.1 Differential decoding
-------------------------

For each component t (0 horizontal, 1 vertical) of a coded vector, with
``f_code`` of the vector's direction and component:

.. code-block:: text

   r_size = f_code - 1 ;  f = 1 << r_size
   if f == 1 or motion_code == 0:  delta = motion_code
   else: delta = ((|motion_code| - 1) * f) + motion_residual[r_size-1:0] + 1,
         negated if motion_code < 0
   vector = prediction + delta
   MPEG-2: low = -16 f, high = 16 f - 1, range = 32 f
   MPEG-4: low = -32 f, high = 32 f - 1, range = 64 f
   if vector < low: vector += range ;  if vector > high: vector -= range

This is ISO/IEC 13818-2 clause 7.6.3.1 and ISO/IEC 14496-2 clause 7.6.3.

4.2 MPEG-2 predictors
---------------------

The core keeps ``PMV[r][s][t]`` for r, s, t in {0, 1}, cleared by core reset,
by ``pmv_reset`` and by a PICTURE word. The command source sets
``pmv_reset`` wherever clause 7.6.3.4 resets the predictors (slice start,
intra macroblock, P macroblock without forward motion). ``prediction`` is
``PMV[r][s][t]``, except for the vertical component of a field vector in a
frame picture (motion types field and dual_prime), where it is
``PMV[r][s][1] >> 1`` (arithmetic shift) and the result is stored back as
``vector * 2``. Every other result is stored back unchanged. After a
macroblock with one vector per direction (frame, field in a field picture,
dual_prime), ``PMV[1][s][t] = PMV[0][s][t]`` for each direction that it
carries. A macroblock whose motion type does not suit the picture updates
the predictors as the ``frame`` or ``field`` macroblock that it is predicted
as (3.1), and the other vectors that it consumes change nothing.
``field_select`` selects the reference field parity (0 top).

4.3 Dual prime
--------------

With ``v`` the rebuilt vector (vertical in field units) and ``dmv`` the
dmvector, the opposite-parity vectors are

.. code-block:: text

   opp[0] = ((v[0] * m) // 2) + dmv[0]
   opp[1] = ((v[1] * m) // 2) + e + dmv[1]

where ``//`` divides with rounding to the nearest integer, halves away from
zero (clause 7.6.3.6). In a field picture m = 1 and the opposite field has
the other parity; e = -1 when the current field is top and +1 when it is
bottom. In a frame picture the top field is predicted from the bottom
reference field with e = -1 and the bottom field from the top reference
field with e = +1; m is 1 for the first of these and 3 for the second when
``top_field_first`` is 1, and 3 and 1 when it is 0. The same-parity
prediction of each field uses ``v`` from the reference field of its own
parity. Each field's prediction is the average (section 5.6) of its
same-parity and opposite-parity predictions.

4.4 MPEG-4 vectors
------------------

``prediction`` is the command's ``pred_h`` or ``pred_v``; the command source
computes the median predictor, because the neighbouring vectors live
upstream. ``fcode_forward`` serves forward and ``fcode_backward`` backward
vectors, for both components. Units are half-pel, or quarter-pel when
``quarter_sample`` is set.

4.5 Chroma vectors
------------------

.. table:: Chroma vector of each luma vector, in chroma half-pel units

   =======================  ===================================================
   Case                     Chroma vector component c from luma component v
   =======================  ===================================================
   MPEG-2                   ``c = v / 2``, truncated toward zero (clause 7.6.3.7)
   MPEG-4 1MV, half-pel     ``c = (v >> 1) | (v & 1)``
   MPEG-4 1MV, quarter-pel  ``h = v / 2`` truncated toward zero, then
                            ``c = (h >> 1) | (h & 1)``
   MPEG-4 four_vector       ``S`` = sum of the four vectors (quarter-pel ones
                            first divided by 2, truncated toward zero), then
                            ``c = sign(S) * (2 * (|S| >> 4) + T[|S| & 15])``
                            with T = 0,0,0,1,1,1,1,1,1,1,1,1,1,1,2,2
   =======================  ===================================================

``>>`` is an arithmetic shift. These follow ISO/IEC 14496-2 clause 7.6.3.2
(chrominance vectors).

5 Prediction
============

5.1 Blocks and windows
----------------------

A macroblock is predicted and output as six 8x8 blocks: luma blocks 0 to 3
(0 top left, 1 top right, 2 bottom left, 3 bottom right), then Cb (4) and
Cr (5). Each prediction reads one window: a rectangle of ``ww`` by ``wh``
reference samples whose top-left sample is ``(wx, wy)``, in the row space
of the plane that it reads (frame rows, or the rows of one field).

Window sample ``(i, j)`` is ``ref[clamp(wy + j, 0, H - 1)][clamp(wx + i, 0,
W - 1)]``, where W and H are the width and height of that plane in that row
space. Samples outside the picture therefore repeat the edge sample, as
MPEG-4 unrestricted vectors require (ISO/IEC 14496-2 clause 7.6.4); legal
MPEG-2 vectors never reach outside the picture.

With ``(vx, vy)`` a luma vector, ``q`` = 2 for quarter-pel and 1 otherwise,
``ix = vx >> q``, ``iy = vy >> q``, ``fx`` and ``fy`` the fractions
``vx & (2^q - 1)`` and ``vy & (2^q - 1)``:

.. table:: Luma windows

   =====================================  ===========================  =====  ========  ============
   Prediction                             Origin (wx, wy)              Size   Rows      Storage
   =====================================  ===========================  =====  ========  ============
   MPEG-2 frame, frame picture            16 mb_x + ix, 16 mb_y + iy   17x17  frame     split
   MPEG-2 field vector r, frame picture   16 mb_x + ix, 8 mb_y + iy    17x9   field fs  single
   MPEG-2 field, field picture            16 mb_x + ix, 16 mb_y + iy   17x17  field fs  split
   MPEG-2 16x8 vector r                   16 mb_x + ix,                17x9   field fs  split
                                          16 mb_y + 8 r + iy
   MPEG-4 1MV                             16 mb_x + ix, 16 mb_y + iy   17x17  frame     split
   MPEG-4 four_vector block b             16 mb_x + 8 (b & 1) + ix,    9x9    frame     split
                                          16 mb_y + 8 (b >> 1) + iy
   =====================================  ===========================  =====  ========  ============

``fs`` is the vector's reference field parity. For dual prime, each
same-parity and opposite-parity prediction is a field window of its own
(frame picture: 17x9 per field of the macroblock, four windows; field
picture: 17x17, two windows).

Each chroma prediction reads a window of the interleaved chroma plane at
``(8 mb_x + (cx >> 1), 8 mb_y + (cy >> 1))`` in chroma units, with
``(cx, cy)`` the chroma vector of 4.5 and ``(cx & 1, cy & 1)`` its half-pel
fractions. It is 9x9 where its luma window covers 16 rows and 9x5 where it
covers 8. Its origin moves like the luma origin: ``4 mb_y`` in place of
``8 mb_y`` for field rows of a frame picture, and 4 rows down for the lower
16x8 half. A four_vector macroblock has one 9x9 chroma window. Chroma
windows are stored in one bank.

In a frame picture, row ``R`` (0 to 15) of a field-predicted macroblock
takes field row ``R >> 1`` of the prediction of field ``R & 1``; chroma
rows likewise.

5.2 MPEG-2 half-pel
-------------------

With A the window sample at the integer position, B its right neighbour, C
the sample below A and D below B, the prediction is A, ``(A + B + 1) >> 1``,
``(A + C + 1) >> 1`` or ``(A + B + C + D + 2) >> 2`` for the fractions (0,0),
(1,0), (0,1) and (1,1) (clause 7.7).

5.3 MPEG-4 half-pel
-------------------

As 5.2 with ``rounding_type`` rc subtracted from each rounding constant:
``(A + B + 1 - rc) >> 1`` and ``(A + B + C + D + 2 - rc) >> 2`` (ISO/IEC
14496-2 clause 7.6.2.1). Chroma is always predicted this way in MPEG-4,
except under GMC.

5.4 MPEG-4 quarter-pel
----------------------

Quarter-pel luma uses the 8-tap half-sample filter of ISO/IEC 14496-2
clause 7.6.2.2, computed in the separable order of that standard's
reference decoder: first horizontally with its quarter-sample average, then
vertically on those results. The window is the N+1 by N+1 block of 5.1
(N = 16, or 8 for a four_vector block). Sample positions beyond the window
are mirrored about its edges before filtering: positions -1, -2, -3 read
0, 1, 2 and positions N+1, N+2, N+3 read N, N-1, N-2.

.. code-block:: text

   half(p, k) = clip255((20 (p[k] + p[k+1]) - 6 (p[k-1] + p[k+2])
                         + 3 (p[k-2] + p[k+3]) - (p[k-3] + p[k+4])
                         + 16 - rc) >> 5)
   avg(a, b)  = (a + b + 1 - rc) >> 1

   horizontal, row j of the window, column k = 0 .. N-1:
     fx = 0: Hq[j][k] = w[j][k]         fx = 2: Hq[j][k] = half(w[j], k)
     fx = 1: avg(w[j][k], half(w[j], k))
     fx = 3: avg(w[j][k+1], half(w[j], k))
   vertical, on column k of Hq (rows 0 .. N, mirrored alike), row y = 0 .. N-1:
     fy = 0: Hq[y]   fy = 2: half(Hq, y)
     fy = 1: avg(Hq[y], half(Hq, y))   fy = 3: avg(Hq[y+1], half(Hq, y))

``clip255`` limits to 0 to 255 and ``>>`` is an arithmetic shift. Rows N+1
to N+3 of Hq are the mirrored rows N, N-1 and N-2.

Chroma of a quarter-pel macroblock uses 5.3 with the chroma vector of 4.5.

5.5 GMC
-------

A ``gmc`` macroblock is forward predicted from the warping points of its
picture. With s = 2^(gmc_accuracy + 1), W and H the luma frame size, the
setup of ISO/IEC 14496-2 clause 7.8.4 and 7.8.5 gives integer offsets
``O[p][t]``, deltas ``D[t][u]`` and shifts ``sh[p]`` for luma (p = 0) and
chroma (p = 1):

.. code-block:: text

   alpha = ceil(log2 W), beta = ceil(log2 H), W2 = 2^alpha, H2 = 2^beta,
   rho = 3 - gmc_accuracy, r = 16 / s
   for i = 0 .. 2 (points beyond gmc_points are zero):
     spr[0] = (s/2) (2 (0,0)   + d[0])
     spr[1] = (s/2) (2 (W,0)   + d[0] + d[1])
     spr[2] = (s/2) (2 (0,H)   + d[0] + d[2])
   virt[0][0] = 16 W2 + rdiv((W - W2) (r spr[0].x) + W2 (r spr[1].x - 16 W), W)
   virt[0][1] =         rdiv((W - W2) (r spr[0].y) + W2 (r spr[1].y),        W)
   virt[1][0] =         rdiv((H - H2) (r spr[0].x) + H2 (r spr[2].x),        H)
   virt[1][1] = 16 H2 + rdiv((H - H2) (r spr[0].y) + H2 (r spr[2].y - 16 H), H)

``rdiv(a, b)`` is ``(a + b/2) / b`` for a >= 0 and ``(a - b/2) / b``
otherwise, truncated toward zero (b/2 rounded down). With
``ax = virt[0][0] - r spr[0].x``, ``ay = virt[0][1] - r spr[0].y``,
``bx = virt[1][0] - r spr[0].x`` and ``by = virt[1][1] - r spr[0].y``:

.. table:: Warp parameters by number of points

   ======  ======================================================================
   Points  Offsets, deltas and shifts
   ======  ======================================================================
   1       O[0] = spr[0]; O[1].t = (spr[0].t >> 1) | (spr[0].t & 1);
           D = ((s, 0), (0, s)); sh = (0, 0)
   2       O[0].x = spr[0].x 2^(alpha+rho) + 2^(alpha+rho-1);
           O[0].y = spr[0].y 2^(alpha+rho) + 2^(alpha+rho-1);
           O[1].x = ax - ay + 2 W2 r spr[0].x - 16 W2 + 2^(alpha+rho+1);
           O[1].y = ay + ax + 2 W2 r spr[0].y - 16 W2 + 2^(alpha+rho+1);
           D = ((ax, -ay), (ay, ax)); sh = (alpha+rho, alpha+rho+2)
   3       m = min(alpha, beta), W3 = W2 >> m, H3 = H2 >> m, n = alpha+beta+rho-m;
           O[0].t = spr[0].t 2^n + 2^(n-1);
           O[1].x = ax H3 + bx W3 + 2 W2 H3 r spr[0].x - 16 W2 H3 + 2^(n+1);
           O[1].y = ay H3 + by W3 + 2 W2 H3 r spr[0].y - 16 W2 H3 + 2^(n+1);
           D = ((ax H3, bx W3), (ay H3, by W3)); sh = (n, n+2)
   ======  ======================================================================

``D[t][u]`` is the step of component t for a unit step of pixel coordinate
u (0 horizontal). For a luma sample at picture position (i, j) the warped
position, in 1/s sample units, is

.. code-block:: text

   X = (O[0].x + D[0][0] i + D[0][1] j) >> sh[0]
   Y = (O[0].y + D[1][0] i + D[1][1] j) >> sh[0]

and for a chroma sample at chroma position (i, j)

.. code-block:: text

   X = (O[1].x + 4 (D[0][0] i + D[0][1] j)) >> sh[1]     (1 point: O[1].x + D[0][0] i)
   Y = (O[1].y + 4 (D[1][0] i + D[1][1] j)) >> sh[1]     (1 point: O[1].y + D[1][1] j)

With ``x = X >> log2 s``, ``y = Y >> log2 s``, ``fx = X & (s - 1)`` and
``fy = Y & (s - 1)``, and A, B, C, D the reference samples at (x, y),
(x+1, y), (x, y+1), (x+1, y+1), each coordinate clamped to the plane as in
5.1, the prediction is

.. code-block:: text

   ((s - fy) ((s - fx) A + fx B) + fy ((s - fx) C + fx D) + s*s/2 - rc) >> (2 log2 s)

A ``gmc`` macroblock in a picture with ``gmc_points`` = 0 sets
``CMD_ERROR`` and is predicted as one point with zero trajectory.
Positions need at most 40 bits before the shift, for every value of
the MB word's fields and of the trajectory fields. The warp has no sprite
buffer and no simplification: a warp that happens to be a translation is
still computed by these formulas.

GMC windows are fetched one block row at a time. For each output row of a
block, the row's eight pixels are cut into segments of g pixels, g the
largest of 8, 4, 2 and 1 for which every segment of the block fits a window:

.. code-block:: text

   span(D, g) = (|D| (g - 1) + s 2^sh[0] - 1) >> (sh[0] + log2 s)
   luma:   span(D[0][0], g) <= 15 and span(D[1][0], g) <= 18
   chroma: span(D[0][0], g) <=  7 and span(D[1][0], g) <=  8

Each segment's window spans the integer positions of its first and last
pixel, from the smaller to the larger plus one, in each direction. Luma
segment windows are frame windows in split storage.

5.6 Averages and reconstruction
-------------------------------

Bidirectional and dual-prime predictions are averaged as
``(p0 + p1 + 1) >> 1`` (MPEG-2 clause 7.6.7; MPEG-4 B-VOPs alike). The
output sample is ``clamp(prediction + residual, 0, 255)``, with the
residual taken as a signed 16-bit value.

6 Residuals
===========

Residual words carry four signed 16-bit samples, the leftmost in bits 15 to
0. For each macroblock, in command order, the residual port takes the
blocks whose cbp bit is set, in block order 0 to 5, each as eight rows of
two words (columns 0 to 3, then 4 to 7). A block whose cbp bit is clear has
a zero residual and no words. An intra macroblock (direction 0) carries its
sample values as residuals. ``res_ready`` is low until the MB word of the
macroblock that the next word belongs to has been accepted at ``cmd``, and
while the residual buffer holds two macroblocks.

7 Fetch requests and reference return
=====================================

7.1 Request
-----------

One request asks for one window, cut to the rows and word-aligned columns
that lie inside the picture.

.. table:: Request word (req_data)

   =====  =============  ========================================================
   Bits   Field          Meaning
   =====  =============  ========================================================
   47:40  tag            ``{inst_id, slot}``, returned with every beat
   39:38  interval       Least spacing of this request's beats, minus one
   37     direction      0 forward reference, 1 backward reference
   36     plane          0 luma, 1 chroma with Cb and Cr interleaved
   35     field          0 frame rows, 1 rows of one field
   34     parity         Field parity, 0 top (0 when field is 0)
   33     own_frame      The field is the first field of the frame being decoded
   32:28  rows           Number of rows, 1 to 20
   27:17  y              First row, in frame or field rows of the plane
   16:8   x_word         First column divided by 8 (bytes of the interleaved
                         row for chroma)
   7:0    reserved       Zero
   =====  =============  ========================================================

``y`` is ``clamp(wy, 0, H - 1)`` and ``rows`` is ``clamp(wy + wh - 1, 0,
H - 1) - y + 1``. ``x_word`` is ``clamp(wx, 0, W - 1) >> 3`` for luma and
``(2 clamp(wx, 0, Wc - 1)) >> 3`` for chroma. The fetch generator picks the
interval so that its requests never bring a storage bank more than one
word a cycle: 2 cycles for a window whose rows alternate between two banks
and 3 for a window in one bank. The interval follows the storage of 5.1,
however few rows the request keeps. ``own_frame`` is set for a forward
field reference of the opposite parity in a field picture that has both
``second_field`` and ``p_picture`` set.

Requests leave in macroblock order. Within a macroblock, the forward
windows come before the backward ones; within a direction, the luma windows
in the order of their vectors, then the chroma windows in the same order.
The windows of each motion type are listed below, with k the vector role.
A GMC macroblock requests one window for each segment (5.5), block by
block, row by row and segment by segment from the left. Blocks 4 and 5
request their windows separately, although both read the same interleaved
rows, so that no window has to be kept from one block to the next.

.. table:: Windows of each motion type, per direction

   =============================  ==========================================================
   Motion type                    Luma windows (chroma windows follow in the same order)
   =============================  ==========================================================
   frame                          k = 0
   field, frame picture           k = 0 for the top field rows, k = 1 for the bottom field
   field, field picture           k = 0
   16x8                           k = 0 upper half, k = 1 lower half
   dual_prime, frame picture      k = 0 top field from the top reference field (v),
                                  k = 1 bottom field from the bottom reference field (v),
                                  k = 2 top field from the bottom reference field,
                                  k = 3 bottom field from the top reference field
   dual_prime, field picture      k = 0 same parity (v), k = 1 opposite parity
   four_vector                    k = 0 to 3, one per block; one chroma window
   =============================  ==========================================================

7.2 Return beats
----------------

The fabric answers each request with exactly ``rows`` beats, in row order.
Beat k carries row ``y + k``: byte n of ``ref_in_data`` (bits 8n+7 to 8n) is
the sample at column ``8 x_word + n`` of that row, n = 0 to 31. In a chroma
row, byte 2i is Cb and byte 2i + 1 is Cr of chroma column i. Bytes beyond
the right edge of the plane are ignored.

The fabric contract, for the beats of one instance, is:

* Requests are answered in the order issued, and the beats of two requests
  never interleave.
* Consecutive beats of one request are at least ``interval + 1`` cycles
  apart.
* The first beat of a request comes at least 3 cycles after the last beat
  of the request before it.
* Every beat arrives within ``RETURN_QUIET`` core cycles of its request
  (integration notes).

A beat is captured when its tag's instance field equals ``inst_id``, its
slot is open and the core is out of reset. A beat for this instance whose
slot is not open is dropped and counted as stale (``STALE_COUNT``). A beat
that finds its bank's staging full is dropped whole, counted in
``DROP_COUNT``, and sets ``STATUS.DROP``; its window never completes, and
the macroblock waits for it, so a fabric that breaks the contract can
stall the core until a core reset. Every beat, captured or not, is driven
on ``ref_out`` one cycle later, unchanged.

7.3 Slots
---------

The slot field names the storage that a window occupies.

.. table:: Slot numbers

   =====  ===========================================================
   Bits   Meaning
   =====  ===========================================================
   5:4    Zero
   3      Direction, 0 forward
   2      Plane, 0 luma
   1:0    Slot index 0 to 3
   =====  ===========================================================

Slots of a direction and plane are allocated in turn, 0, 1, 2, 3, 0 and so
on; when the next slot in turn is still in use, the fetch generator waits
for it. A slot is reopened only after its last row has been read, so a read
never meets a write to the same word.

8 Output
========

Each macroblock gives 48 output words in command order: blocks 0 to 5, and
within each block rows 0 to 7, one word per row. Byte n of ``pix_data``
(bits 8n+7 to 8n) is column n. In a frame picture rows are frame rows,
also for field prediction; in a field picture they are rows of the field.

9 Registers
===========

The register file is an APB3 slave on ``clk_apb`` with 32-bit registers at
word addresses. Accesses have no wait state. An address outside the map,
an unaligned one included, completes with ``apb_pslverr`` high, reads zero
and writes nothing. Writes
to read-only fields are ignored.

.. table:: Register map

   =======  ==============  ======  ==========  ==============================================
   Address  Name            Access  Reset       Fields
   =======  ==============  ======  ==========  ==============================================
   0x000    ID              RO      0x544D4308  [31:8] 0x544D43, [7:0] LANES
   0x004    CTRL            RW      0x00000000  [0] ENABLE
   0x008    STATUS          W1C     0x00000000  [0] DROP, [1] STALE, [2] CMD_ERROR;
                                                [8] IDLE and [9] CONFIGURED (read-only)
   0x00C    IRQ_ENABLE      RW      0x00000000  [2:0] enable for STATUS[2:0]
   0x010    RETURN_QUIET    RW      0x00000200  [15:0] core cycles after a core reset
   0x014    DROP_COUNT      RO      0x00000000  [15:0] dropped beats, [31:16] stale beats
   0x018    MB_COUNT        RO      0x00000000  [15:0] macroblocks output, modulo 2^16
   0x01C    REVISION        RO      0x00001300  [15:8] RELEASE, [3:0] METAL
   =======  ==============  ======  ==========  ==============================================

``apb_irq`` is ``|(STATUS[2:0] & IRQ_ENABLE[2:0])``. The drop and stale
counts saturate at 0xFFFF, and MB_COUNT wraps. The counts are kept in the
core and cleared by a core reset, and they reach the register file as
snapshots through the status handshake (2.2). Each snapshot also carries
one event bit for each of DROP, STALE and CMD_ERROR, set when the core has
dropped a beat, dropped a stale beat or taken a command word that sets
``CMD_ERROR`` since the snapshot before, whatever a core reset or
saturation did to the counts. A snapshot with an event bit sets the
matching STATUS bit, and writing one clears it. A set and a clear in the
same cycle leave the bit set. An event in the core while ``rst_apb_n`` is
asserted, or within two core cycles of its release, sets no bit.

A read of STATUS, DROP_COUNT or MB_COUNT returns values that the core held
at most 13 ``clk_apb`` cycles plus 13 ``clk_core`` cycles before the read
completes, and an event sets its STATUS bit within 12 ``clk_apb`` cycles
plus 14 ``clk_core`` cycles (*Tawny-MC block specification*, section 6.3).
IDLE is 1 when the core holds no command, macroblock, window or output
word, and CONFIGURED is 1 once the core has taken the configuration after
its last reset.

The configuration sent to the core is ``CTRL`` and ``RETURN_QUIET``. It is
sent after each APB reset, after each write to either register, and
whenever the core requests it.

REVISION identifies the layout. RELEASE is the all-layer release, set in
the RTL as a major and a minor digit ([15:12] and [11:8]), 0x13 for
release 1.3. METAL is the metal revision. Each of its bits is driven by one
of a pair of tie cells, and a metal-only change sets a bit by connecting
it to the cell of its new value. METAL equals the value that the RTL gives
the tie wrappers. The table gives the value of release 1.3, which reads
METAL 0, and its metal revision n reads 0x00001300 + n. The other bits read
0. A write to REVISION completes without error and changes nothing, as one
to ID does.

10 Where requests meet
======================

.. table:: Outcomes of coinciding requests

   ================================================  ===========================================
   Case                                              Outcome
   ================================================  ===========================================
   Slot reused while beats of its old request        Cannot happen within the fabric contract: a
   are late                                          slot reopens only after all its rows have
                                                     arrived and been read. Extra beats for a
                                                     closed slot are stale; extra beats for a
                                                     reopened slot are taken as its rows.
   SRAM read and write of one word in one cycle      Never issued (section 7.3). The memory model
                                                     returns the old word.
   APB write to STATUS as a snapshot sets the bit    The bit stays set.
   APB write to CTRL or RETURN_QUIET during a        The new value is sent in the next transfer;
   configuration transfer                            the core adopts the last one it receives.
   Command, residual or output transfer offered      Not accepted: ready and valid fall with the
   as its reset asserts                              reset, before the next edge.
   Stale beats after a core reset                    Dropped and counted; no request is issued for
                                                     ``RETURN_QUIET`` cycles after configuration.
   Core reset shorter than an APB cycle              The configuration-needed request is a level;
                                                     the core waits for the configuration.
   Two fetches into one staging FIFO                 Excluded by the fabric contract (7.2); a
                                                     beat that finds the staging full is dropped
                                                     and flagged.
   Fetch of a picture reading the previous           Held by the PICTURE barrier (3.2).
   picture's last macroblocks
   Residual words before their MB word               ``res_ready`` stays low.
   ================================================  ===========================================
