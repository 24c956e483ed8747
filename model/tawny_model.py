#!/usr/bin/env python3
# ============================================================================
# tawny_model.py  Bit-exact transaction model of Tawny-MC
# ============================================================================
"""Reference model of the Tawny-MC motion compensation block.

Usage::

    python3 model/tawny_model.py tests/cases/NAME            check a case
    python3 model/tawny_model.py --trace tests/cases/NAME    write traces
    python3 model/tawny_model.py --selftest                  hand-computed values

Checking a case recomputes ``req.hex``, ``pix.hex`` and ``pixpos.hex`` from
the case inputs and exits non-zero on the first difference.

Traces are written to ``build/model/NAME/``. Every ``.hex`` file holds one
hexadecimal word per line in the layout of ``rtl/tmc_defs.vh``; the ``.txt``
file of the same name repeats each line with a decoded comment column.

============  =================================================================
File          Contents
============  =================================================================
mbd.hex       Macroblock descriptor (``TMC_MBD_*``), one per macroblock
win.hex       Window open record (``TMC_WIN_*``), one per request, in order
req.hex       The request word (``req_data``) of each line of win.hex
prd.hex       Prediction row (``TMC_PRD_*``), 48 per macroblock: p0 and p1
              before the average, the average flag, block, row, last row
pred.hex      The prediction row after the average, one per prd.hex line
gpos.hex      GMC positions of one output row (``TMC_GPOS_*``), one per GMC
              output row in job order (blocks 0 to 5, rows 0 to 7)
============  =================================================================

Conventions of the descriptor that tmc_defs.vh leaves open: unused vector
roles are zero, ``fs`` is zero for frame windows, a four_vector macroblock
carries its single chroma vector in role 0, and vertical components of
field vectors are in field units. GMC positions are saturated to -1 ..
size-1 of their plane before windows are formed, as the RTL does; this
changes no sample and no request word.
"""

import argparse
import os
import sys

# ----------------------------------------------------------------------------
# Opcodes and motion types
# ----------------------------------------------------------------------------
OP_PICTURE = 0x1
OP_GMC_POINT = 0x2
OP_MB = 0x3
OP_VECTOR = 0x4
OP_VECTOR_WHOLE = 0x5

MOT_FRAME = 0
MOT_FIELD = 1
MOT_16X8 = 2
MOT_DUAL_PRIME = 3
MOT_FOUR_VECTOR = 4
MOT_GMC = 5

MOTION_NAMES = ["frame", "field", "16x8", "dual_prime", "four_vector", "gmc",
                "reserved6", "reserved7"]

# MPEG-4 four-vector chroma rounding, ISO/IEC 14496-2 clause 7.6.3.2
CHROMA_ROUND_16 = [0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2]


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------
def bits(word, hi, lo):
    return (word >> lo) & ((1 << (hi - lo + 1)) - 1)


def sbits(word, hi, lo):
    value = bits(word, hi, lo)
    width = hi - lo + 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def clip255(value):
    return clamp(value, 0, 255)


def trunc_div2(value):
    # Division by two truncated toward zero
    return -((-value) >> 1) if value < 0 else value >> 1


def round_half_away(value):
    # value // 2 of ISO/IEC 13818-2 clause 7.6.3.6, halves away from zero
    return (value + (1 if value > 0 else 0)) >> 1


def rdiv(numerator, denominator):
    # "//" of ISO/IEC 14496-2 clause 7.8.4, halves away from zero
    if numerator >= 0:
        return (numerator + denominator // 2) // denominator
    return -((-numerator + denominator // 2) // denominator)


def ceil_log2(value):
    return (value - 1).bit_length()


def masked(value, width):
    return value & ((1 << width) - 1)


def put(word, value, lo, width):
    return word | (masked(value, width) << lo)


# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
class Picture:
    def __init__(self, word, index):
        self.index = index
        self.mpeg4 = bits(word, 59, 59)
        self.structure = bits(word, 58, 57)
        self.top_field_first = bits(word, 56, 56)
        self.quarter_sample = bits(word, 55, 55)
        self.rounding_type = bits(word, 54, 54)
        self.gmc_points = bits(word, 53, 52)
        self.gmc_accuracy = bits(word, 51, 50)
        self.second_field = bits(word, 49, 49)
        self.p_picture = bits(word, 48, 48)
        self.f_code = [[bits(word, 47, 44), bits(word, 43, 40)],
                       [bits(word, 39, 36), bits(word, 35, 32)]]
        self.width = bits(word, 31, 20)
        self.height = bits(word, 19, 8)
        self.points = [(0, 0), (0, 0), (0, 0)]
        self.warp = None
        if self.mpeg4:
            self.structure = 3
            self.quarter_sample_luma = self.quarter_sample
        else:
            self.quarter_sample_luma = 0

    @property
    def frame_picture(self):
        return self.mpeg4 or self.structure not in (1, 2)

    @property
    def parity(self):
        return 1 if (not self.frame_picture and self.structure == 2) else 0

    @property
    def rc(self):
        return self.rounding_type if self.mpeg4 else 0


# ----------------------------------------------------------------------------
# Frame store and plane views
# ----------------------------------------------------------------------------
class FrameStore:
    """Frame buffers as the testbench fabric holds them."""

    def __init__(self, width, height, count):
        self.width = width
        self.height = height
        self.luma = [bytearray(width * height) for _ in range(count)]
        self.chroma = [bytearray(width * (height // 2)) for _ in range(count)]

    def copy(self):
        other = FrameStore(self.width, self.height, 0)
        other.luma = [bytearray(b) for b in self.luma]
        other.chroma = [bytearray(b) for b in self.chroma]
        return other

    def view(self, buffer, plane, field, parity, component=0):
        """Plane 0 luma, 1 chroma component ``component`` (0 Cb, 1 Cr)."""
        if plane == 0:
            data = self.luma[buffer]
            stride = self.width
            width = self.width
            height = self.height
            step = 1
            offset = 0
        else:
            data = self.chroma[buffer]
            stride = self.width
            width = self.width // 2
            height = self.height // 2
            step = 2
            offset = component
        if field:
            return PlaneView(data, stride, width, height // 2, 2, parity,
                             step, offset)
        return PlaneView(data, stride, width, height, 1, 0, step, offset)

    def write_row(self, buffer, plane, frame_row, column, samples):
        if plane == 0:
            base = frame_row * self.width + column
            self.luma[buffer][base:base + 8] = bytes(samples)
        else:
            base = frame_row * self.width + 2 * column + (plane - 1)
            row = self.chroma[buffer]
            for n, sample in enumerate(samples):
                row[base + 2 * n] = sample


class PlaneView:
    """One plane in frame or field rows, with edge clamping (interface 5.1)."""

    def __init__(self, data, stride, width, height, row_step, row_offset,
                 step, offset):
        self.data = data
        self.stride = stride
        self.width = width
        self.height = height
        self.row_step = row_step
        self.row_offset = row_offset
        self.step = step
        self.offset = offset

    def sample(self, x, y):
        x = clamp(x, 0, self.width - 1)
        y = clamp(y, 0, self.height - 1)
        row = self.row_offset + y * self.row_step
        return self.data[row * self.stride + self.offset + x * self.step]

    def window(self, wx, wy, ww, wh):
        return [[self.sample(wx + i, wy + j) for i in range(ww)]
                for j in range(wh)]


# ----------------------------------------------------------------------------
# Vector reconstruction
# ----------------------------------------------------------------------------
def decode_component(motion_code, motion_residual, f_code, prediction, mpeg4):
    """ISO/IEC 13818-2 clause 7.6.3.1 and ISO/IEC 14496-2 clause 7.6.3."""
    r_size = max(f_code, 1) - 1
    f = 1 << r_size
    if f == 1 or motion_code == 0:
        delta = motion_code
    else:
        delta = (abs(motion_code) - 1) * f + (motion_residual & (f - 1)) + 1
        if motion_code < 0:
            delta = -delta
    vector = prediction + delta
    if mpeg4:
        low, high, span = -32 * f, 32 * f - 1, 64 * f
    else:
        low, high, span = -16 * f, 16 * f - 1, 32 * f
    if vector < low:
        vector += span
    if vector > high:
        vector -= span
    return vector


def dual_prime_opposite(vector, dmvector, m, e):
    # ISO/IEC 13818-2 clause 7.6.3.6
    return (round_half_away(vector[0] * m) + dmvector[0],
            round_half_away(vector[1] * m) + e + dmvector[1])


def chroma_mpeg2(vector):
    # ISO/IEC 13818-2 clause 7.6.3.7, 4:2:0
    return (trunc_div2(vector[0]), trunc_div2(vector[1]))


def chroma_mpeg4(vector, quarter_sample):
    # ISO/IEC 14496-2 clause 7.6.3.2, one vector
    result = []
    for v in vector:
        if quarter_sample:
            v = trunc_div2(v)
        result.append((v >> 1) | (v & 1))
    return tuple(result)


def chroma_mpeg4_four(vectors, quarter_sample):
    # ISO/IEC 14496-2 clause 7.6.3.2, sum of four vectors
    result = []
    for t in range(2):
        total = 0
        for v in vectors:
            total += trunc_div2(v[t]) if quarter_sample else v[t]
        magnitude = abs(total)
        c = 2 * (magnitude >> 4) + CHROMA_ROUND_16[magnitude & 15]
        result.append(-c if total < 0 else c)
    return tuple(result)


def vector_roles(pic, motion, vectors, field_selects, dmvector):
    """Vectors of one direction by role k: luma (vx, vy, fs), chroma (cx, cy)."""
    luma = {}
    chroma = {}
    if pic.mpeg4:
        for k, v in enumerate(vectors):
            luma[k] = (v[0], v[1], 0)
        if motion == MOT_FOUR_VECTOR:
            chroma[0] = chroma_mpeg4_four(vectors, pic.quarter_sample_luma)
        else:
            chroma[0] = chroma_mpeg4(vectors[0], pic.quarter_sample_luma)
        return luma, chroma

    if motion == MOT_DUAL_PRIME:
        v = vectors[0]
        if pic.frame_picture:
            # top_field_first 1: the top field is one field period after the
            # bottom reference field, the bottom field three after the top
            m_top, m_bottom = (1, 3) if pic.top_field_first else (3, 1)
            top = dual_prime_opposite(v, dmvector, m_top, -1)
            bottom = dual_prime_opposite(v, dmvector, m_bottom, 1)
            luma[0] = (v[0], v[1], 0)
            luma[1] = (v[0], v[1], 1)
            luma[2] = (top[0], top[1], 1)
            luma[3] = (bottom[0], bottom[1], 0)
        else:
            e = -1 if pic.parity == 0 else 1
            opposite = dual_prime_opposite(v, dmvector, 1, e)
            luma[0] = (v[0], v[1], pic.parity)
            luma[1] = (opposite[0], opposite[1], 1 - pic.parity)
    else:
        for r, v in enumerate(vectors):
            fs = 0 if motion == MOT_FRAME else field_selects[r]
            luma[r] = (v[0], v[1], fs)
    for k, v in luma.items():
        chroma[k] = chroma_mpeg2(v)
    return luma, chroma


class VectorWord:
    """One vector position of a macroblock, as read from its command."""

    def __init__(self, word, mpeg4):
        self.word = word
        self.opcode = word >> 60
        self.error = 0
        self.s = bits(word, 59, 59)
        self.r = bits(word, 58, 57)
        self.field_select = bits(word, 56, 56)
        self.motion_code = [sbits(word, 55, 49), sbits(word, 40, 34)]
        self.motion_residual = [bits(word, 48, 41), bits(word, 33, 26)]
        self.dmvector = (sbits(word, 23, 22), sbits(word, 21, 20))
        self.pred = (sbits(word, 23, 12), sbits(word, 11, 0))
        self.whole = None
        if self.opcode == OP_VECTOR_WHOLE:
            if mpeg4:
                self.whole = (sbits(word, 23, 12), sbits(word, 11, 0))
            else:
                self.error = 1
                self.motion_code = [0, 0]
        elif self.opcode != OP_VECTOR:
            self.error = 1


# ----------------------------------------------------------------------------
# GMC warp (ISO/IEC 14496-2 clauses 7.8.4 and 7.8.5)
# ----------------------------------------------------------------------------
class Warp:
    def __init__(self, width, height, points, count, accuracy):
        self.count = count
        self.log2s = accuracy + 1
        s = 1 << self.log2s
        self.s = s
        rho = 3 - accuracy
        r = 16 // s
        alpha = ceil_log2(width)
        beta = ceil_log2(height)
        w2 = 1 << alpha
        h2 = 1 << beta
        d = [points[i] if i < count else (0, 0) for i in range(3)]

        # sprite reference points
        half = s // 2
        spr0 = (half * d[0][0], half * d[0][1])
        spr1 = (half * (2 * width + d[0][0] + d[1][0]),
                half * (d[0][1] + d[1][1]))
        spr2 = (half * (d[0][0] + d[2][0]),
                half * (2 * height + d[0][1] + d[2][1]))

        # virtual points
        v00 = 16 * w2 + rdiv((width - w2) * (r * spr0[0])
                             + w2 * (r * spr1[0] - 16 * width), width)
        v01 = rdiv((width - w2) * (r * spr0[1]) + w2 * (r * spr1[1]), width)
        v10 = rdiv((height - h2) * (r * spr0[0]) + h2 * (r * spr2[0]), height)
        v11 = 16 * h2 + rdiv((height - h2) * (r * spr0[1])
                             + h2 * (r * spr2[1] - 16 * height), height)
        ax = v00 - r * spr0[0]
        ay = v01 - r * spr0[1]
        bx = v10 - r * spr0[0]
        by = v11 - r * spr0[1]

        if count == 1:
            self.o0 = spr0
            self.o1 = ((spr0[0] >> 1) | (spr0[0] & 1),
                       (spr0[1] >> 1) | (spr0[1] & 1))
            self.d = ((s, 0), (0, s))
            self.sh = (0, 0)
        elif count == 2:
            k = alpha + rho
            self.o0 = (spr0[0] * (1 << k) + (1 << (k - 1)),
                       spr0[1] * (1 << k) + (1 << (k - 1)))
            self.o1 = (ax - ay + 2 * w2 * r * spr0[0] - 16 * w2 + (1 << (k + 1)),
                       ay + ax + 2 * w2 * r * spr0[1] - 16 * w2 + (1 << (k + 1)))
            self.d = ((ax, -ay), (ay, ax))
            self.sh = (k, k + 2)
        else:
            m = min(alpha, beta)
            w3 = w2 >> m
            h3 = h2 >> m
            n = alpha + beta + rho - m
            self.o0 = (spr0[0] * (1 << n) + (1 << (n - 1)),
                       spr0[1] * (1 << n) + (1 << (n - 1)))
            self.o1 = (ax * h3 + bx * w3 + 2 * w2 * h3 * r * spr0[0]
                       - 16 * w2 * h3 + (1 << (n + 1)),
                       ay * h3 + by * w3 + 2 * w2 * h3 * r * spr0[1]
                       - 16 * w2 * h3 + (1 << (n + 1)))
            self.d = ((ax * h3, bx * w3), (ay * h3, by * w3))
            self.sh = (n, n + 2)

        self.segment = [self.segment_size(15, 18), self.segment_size(7, 8)]

    def span(self, step, g):
        shift = self.sh[0] + self.log2s
        return (abs(step) * (g - 1) + (1 << shift) - 1) >> shift

    def segment_size(self, limit_x, limit_y):
        for g in (8, 4, 2, 1):
            if (self.span(self.d[0][0], g) <= limit_x
                    and self.span(self.d[1][0], g) <= limit_y):
                return g
        return 1

    def position(self, plane, i, j):
        """Warped (X, Y) in 1/s sample units."""
        d = self.d
        if plane == 0:
            x = (self.o0[0] + d[0][0] * i + d[0][1] * j) >> self.sh[0]
            y = (self.o0[1] + d[1][0] * i + d[1][1] * j) >> self.sh[0]
        elif self.count == 1:
            x = self.o1[0] + d[0][0] * i
            y = self.o1[1] + d[1][1] * j
        else:
            x = (self.o1[0] + 4 * (d[0][0] * i + d[0][1] * j)) >> self.sh[1]
            y = (self.o1[1] + 4 * (d[1][0] * i + d[1][1] * j)) >> self.sh[1]
        return x, y

    def split(self, position):
        x, y = position
        mask = self.s - 1
        return (x >> self.log2s, x & mask, y >> self.log2s, y & mask)


def gmc_sample(view, x, fx, y, fy, log2s, rc):
    s = 1 << log2s
    a = view.sample(x, y)
    b = view.sample(x + 1, y)
    c = view.sample(x, y + 1)
    d = view.sample(x + 1, y + 1)
    total = (s - fy) * ((s - fx) * a + fx * b) + fy * ((s - fx) * c + fx * d)
    return (total + s * s // 2 - rc) >> (2 * log2s)


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------
def predict_halfpel(window, width, height, fx, fy, rc):
    """ISO/IEC 13818-2 clause 7.7 (rc = 0), ISO/IEC 14496-2 clause 7.6.2.1."""
    out = []
    for j in range(height):
        row = []
        upper = window[j]
        lower = window[j + 1] if fy else None
        for i in range(width):
            a = upper[i]
            if fx and fy:
                v = (a + upper[i + 1] + lower[i] + lower[i + 1] + 2 - rc) >> 2
            elif fx:
                v = (a + upper[i + 1] + 1 - rc) >> 1
            elif fy:
                v = (a + lower[i] + 1 - rc) >> 1
            else:
                v = a
            row.append(v)
        out.append(row)
    return out


def qpel_mirror(k, n):
    if k < 0:
        return -1 - k
    if k > n:
        return 2 * n + 1 - k
    return k


def qpel_half(p, k, n, rc):
    """8-tap half-sample filter of ISO/IEC 14496-2 clause 7.6.2.2."""
    def tap(offset):
        return p[qpel_mirror(k + offset, n)]
    total = (20 * (tap(0) + tap(1)) - 6 * (tap(-1) + tap(2))
             + 3 * (tap(-2) + tap(3)) - (tap(-3) + tap(4)))
    return clip255((total + 16 - rc) >> 5)


def qpel_pass(p, n, frac, rc):
    out = []
    for k in range(n):
        if frac == 0:
            out.append(p[k])
            continue
        h = qpel_half(p, k, n, rc)
        if frac == 2:
            out.append(h)
        elif frac == 1:
            out.append((p[k] + h + 1 - rc) >> 1)
        else:
            out.append((p[k + 1] + h + 1 - rc) >> 1)
    return out


def predict_qpel(window, n, fx, fy, rc):
    """Separable quarter-pel: horizontal with its average, then vertical."""
    hq = [qpel_pass(window[j], n, fx, rc) for j in range(n + 1)]
    columns = []
    for k in range(n):
        column = [hq[j][k] for j in range(n + 1)]
        columns.append(qpel_pass(column, n, fy, rc))
    return [[columns[k][y] for k in range(n)] for y in range(n)]


# ----------------------------------------------------------------------------
# Windows and requests
# ----------------------------------------------------------------------------
class Window:
    def __init__(self, s, plane, k, wx, wy, ww, wh, field, parity, split,
                 own_frame, plane_width, plane_height):
        self.s = s
        self.plane = plane
        self.k = k
        self.wx = wx
        self.wy = wy
        self.ww = ww
        self.wh = wh
        self.field = field
        self.parity = parity
        self.split = split
        self.own_frame = own_frame
        self.plane_width = plane_width
        self.plane_height = plane_height
        self.slot = None

    @property
    def y_first(self):
        return clamp(self.wy, 0, self.plane_height - 1)

    @property
    def rows(self):
        last = clamp(self.wy + self.wh - 1, 0, self.plane_height - 1)
        return last - self.y_first + 1

    @property
    def x_word(self):
        x = clamp(self.wx, 0, self.plane_width - 1)
        return (2 * x if self.plane else x) >> 3

    @property
    def interval(self):
        # Split windows put even and odd rows in the two parity banks, as in
        # the field-split storage of "A Block-Level Pipeline MPEG-2 Decoder"
        # section 3.4.3, so their beats may come every 2 cycles, not 3.
        return 1 if self.split else 2

    def request(self, inst_id):
        tag = (inst_id << 6) | self.slot
        word = tag << 40
        word |= self.interval << 38
        word |= self.s << 37
        word |= self.plane << 36
        word |= self.field << 35
        word |= self.parity << 34
        word |= self.own_frame << 33
        word |= self.rows << 28
        word |= self.y_first << 17
        word |= self.x_word << 8
        return word

    def record(self):
        word = put(0, self.slot, 0, 4)
        word = put(word, self.rows, 4, 5)
        word = put(word, self.split, 9, 1)
        word = put(word, self.parity, 10, 1)
        word = put(word, self.wx, 11, 13)
        word = put(word, self.wy, 24, 13)
        word = put(word, self.y_first, 37, 11)
        word = put(word, 8 * self.x_word, 48, 12)
        word = put(word, self.plane_width, 60, 12)
        word = put(word, self.plane_height, 72, 11)
        return word


# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------
class Core:
    """Command-level model of the core: feed words, collect transfers."""

    def __init__(self, store, buffers, residuals, inst_id=0, trace=False):
        self.store = store
        self.buffers = buffers
        self.residuals = residuals
        self.residual_pos = 0
        self.inst_id = inst_id
        self.trace = trace
        self.picture = None
        self.picture_count = 0
        self.picture_start = False
        self.pmv = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
        self.next_slot = [[0, 0], [0, 0]]
        self.pending = None
        self.cmd_errors = 0
        self.mb_count = 0
        self.requests = []
        self.pixels = []
        self.mbd_trace = []
        self.win_trace = []
        self.prd_trace = []
        self.gpos_trace = []

    # ------------------------------------------------------------------
    # command parsing
    # ------------------------------------------------------------------
    def command(self, word):
        opcode = word >> 60
        if self.pending is not None:
            self.pending["words"].append(word)
            if len(self.pending["words"]) == self.pending["count"]:
                pending = self.pending
                self.pending = None
                self.macroblock(pending)
            return
        if opcode == OP_PICTURE:
            self.picture = Picture(word, self.picture_count)
            self.picture_count += 1
            self.picture_start = True
            self.pmv = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
        elif opcode == OP_GMC_POINT and self.picture is not None:
            index = bits(word, 59, 58)
            if index < 3:
                self.picture.points[index] = (sbits(word, 31, 16),
                                              sbits(word, 15, 0))
                self.picture.warp = None
            else:
                self.cmd_errors += 1
        elif opcode == OP_MB and self.picture is not None:
            self.start_macroblock(word)
        else:
            self.cmd_errors += 1

    def vectors_announced(self, motion):
        pic = self.picture
        if motion == MOT_FIELD:
            return 2 if pic.frame_picture else 1
        if motion == MOT_16X8:
            return 2
        if motion == MOT_FOUR_VECTOR:
            return 4
        if motion == MOT_GMC:
            return 0
        return 1

    def start_macroblock(self, word):
        mb = {
            "word": word,
            "mb_x": bits(word, 59, 52),
            "mb_y": bits(word, 51, 44),
            "direction": bits(word, 43, 42),
            "motion": bits(word, 41, 39),
            "cbp": bits(word, 38, 33),
            "pmv_reset": bits(word, 32, 32),
            "words": [],
        }
        directions = [s for s in (0, 1) if mb["direction"] >> s & 1]
        per_direction = self.vectors_announced(mb["motion"])
        mb["directions"] = directions
        mb["per_direction"] = per_direction
        mb["count"] = len(directions) * per_direction
        if mb["count"] == 0:
            self.macroblock(mb)
        else:
            self.pending = mb

    def motion_suits(self, motion, direction):
        pic = self.picture
        if pic.mpeg4:
            if motion == MOT_FRAME or motion == MOT_FOUR_VECTOR:
                return True
            return motion == MOT_GMC and direction == 1
        if motion == MOT_DUAL_PRIME:
            return direction == 1
        if pic.frame_picture:
            return motion in (MOT_FRAME, MOT_FIELD)
        return motion in (MOT_FIELD, MOT_16X8)

    # ------------------------------------------------------------------
    # vector decoding
    # ------------------------------------------------------------------
    def decode_vector(self, vw, s, r, motion):
        """Luma vector of one vector position; returns (vx, vy)."""
        pic = self.picture
        if pic.mpeg4:
            if vw.whole is not None:
                return vw.whole
            f_code = pic.f_code[s][0]
            return tuple(decode_component(vw.motion_code[t],
                                          vw.motion_residual[t], f_code,
                                          vw.pred[t], True)
                         for t in range(2))
        # PMV[r][s][t] with the field halving and doubling of the vector
        # decoder in "A Block-Level Pipeline MPEG-2 Decoder" section 4.5.4
        # (ISO/IEC 13818-2 clause 7.6.3)
        vector = []
        for t in range(2):
            scaled = (t == 1 and pic.frame_picture
                      and motion in (MOT_FIELD, MOT_DUAL_PRIME))
            prediction = self.pmv[r][s][t]
            if scaled:
                prediction >>= 1
            v = decode_component(vw.motion_code[t], vw.motion_residual[t],
                                 pic.f_code[s][t], prediction, False)
            self.pmv[r][s][t] = v * 2 if scaled else v
            vector.append(v)
        return tuple(vector)

    def macroblock(self, mb):
        pic = self.picture
        if pic.mpeg4 == 0 and mb["pmv_reset"]:
            self.pmv = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
        motion = mb["motion"]
        direction = mb["direction"]
        directions = mb["directions"]

        # vector words by direction, checked against the expected order
        words = {}
        position = 0
        for s in directions:
            words[s] = []
            for r in range(mb["per_direction"]):
                vw = VectorWord(mb["words"][position], pic.mpeg4)
                position += 1
                if vw.error or vw.s != s or vw.r != r:
                    self.cmd_errors += 1
                words[s].append(vw)

        if direction and not self.motion_suits(motion, direction):
            self.cmd_errors += 1
            if pic.mpeg4 or pic.frame_picture:
                motion = MOT_FRAME
            else:
                motion = MOT_FIELD
            for s in directions:
                words[s] = words[s][:1]
                if not words[s]:
                    words[s] = [VectorWord(OP_VECTOR << 60 | s << 59, pic.mpeg4)]
        if direction and motion == MOT_GMC and pic.gmc_points == 0:
            self.cmd_errors += 1

        desc = {
            "mb_x": mb["mb_x"], "mb_y": mb["mb_y"], "direction": direction,
            "motion": motion, "cbp": mb["cbp"], "luma": {}, "chroma": {},
            "picture_start": self.picture_start,
        }
        self.picture_start = False
        if direction:
            for s in directions:
                self.rebuild(desc, s, motion, words[s])
            if pic.mpeg4 == 0:
                one_vector = (motion in (MOT_FRAME, MOT_DUAL_PRIME)
                              or (motion == MOT_FIELD
                                  and not pic.frame_picture))
                if one_vector:
                    for s in directions:
                        self.pmv[1][s] = list(self.pmv[0][s])

        if self.trace:
            self.mbd_trace.append((self.mbd_record(desc), desc))
        if direction and motion == MOT_GMC:
            self.predict_gmc(desc)
        else:
            self.predict(desc)

    def rebuild(self, desc, s, motion, vws):
        """Luma vectors by role k (vx, vy, fs) and their chroma vectors."""
        pic = self.picture
        if pic.mpeg4 and motion == MOT_GMC:
            return
        vectors = [self.decode_vector(vw, s, r, motion)
                   for r, vw in enumerate(vws)]
        luma, chroma = vector_roles(pic, motion, vectors,
                                    [vw.field_select for vw in vws],
                                    vws[0].dmvector)
        for k, v in luma.items():
            desc["luma"][(s, k)] = v
        for k, v in chroma.items():
            desc["chroma"][(s, k)] = v

    # ------------------------------------------------------------------
    # windows
    # ------------------------------------------------------------------
    def plane_size(self, plane, field):
        pic = self.picture
        width = pic.width if plane == 0 else pic.width // 2
        height = pic.height if plane == 0 else pic.height // 2
        if field:
            height //= 2
        return width, height

    def make_window(self, s, plane, k, wx, wy, ww, wh, field, parity, split):
        pic = self.picture
        own = int(bool(not pic.frame_picture and pic.second_field
                       and pic.p_picture and s == 0 and field
                       and parity != pic.parity))
        width, height = self.plane_size(plane, field)
        return Window(s, plane, k, wx, wy, ww, wh, field, parity, split, own,
                      width, height)

    def windows(self, desc, s):
        """Windows of one direction in request order, with their fractions."""
        pic = self.picture
        motion = desc["motion"]
        mx = desc["mb_x"]
        my = desc["mb_y"]
        luma = sorted((k, v) for (sk, k), v in desc["luma"].items() if sk == s)
        chroma = sorted((k, v) for (sk, k), v in desc["chroma"].items()
                        if sk == s)
        q = 2 if pic.quarter_sample_luma else 1
        result = []
        for k, (vx, vy, fs) in luma:
            ix, fx = vx >> q, vx & ((1 << q) - 1)
            iy, fy = vy >> q, vy & ((1 << q) - 1)
            if pic.mpeg4:
                if motion == MOT_FOUR_VECTOR:
                    w = self.make_window(s, 0, k, 16 * mx + 8 * (k & 1) + ix,
                                         16 * my + 8 * (k >> 1) + iy, 9, 9,
                                         0, 0, 1)
                else:
                    w = self.make_window(s, 0, k, 16 * mx + ix, 16 * my + iy,
                                         17, 17, 0, 0, 1)
            elif pic.frame_picture:
                if motion == MOT_FRAME:
                    w = self.make_window(s, 0, k, 16 * mx + ix, 16 * my + iy,
                                         17, 17, 0, 0, 1)
                else:
                    w = self.make_window(s, 0, k, 16 * mx + ix, 8 * my + iy,
                                         17, 9, 1, fs, 0)
            elif motion == MOT_16X8:
                w = self.make_window(s, 0, k, 16 * mx + ix,
                                     16 * my + 8 * k + iy, 17, 9, 1, fs, 1)
            else:
                w = self.make_window(s, 0, k, 16 * mx + ix, 16 * my + iy,
                                     17, 17, 1, fs, 1)
            w.fraction = (fx, fy)
            w.quarter = q == 2
            result.append(w)
        for k, (cx, cy) in chroma:
            fs = desc["luma"][(s, k)][2]
            ix, fx = cx >> 1, cx & 1
            iy, fy = cy >> 1, cy & 1
            if pic.frame_picture and motion in (MOT_FIELD, MOT_DUAL_PRIME) \
                    and not pic.mpeg4:
                w = self.make_window(s, 1, k, 8 * mx + ix, 4 * my + iy, 9, 5,
                                     1, fs, 0)
            elif motion == MOT_16X8 and not pic.mpeg4:
                w = self.make_window(s, 1, k, 8 * mx + ix,
                                     8 * my + 4 * k + iy, 9, 5, 1, fs, 0)
            elif pic.frame_picture:
                w = self.make_window(s, 1, k, 8 * mx + ix, 8 * my + iy, 9, 9,
                                     0, 0, 0)
            else:
                w = self.make_window(s, 1, k, 8 * mx + ix, 8 * my + iy, 9, 9,
                                     1, fs, 0)
            w.fraction = (fx, fy)
            w.quarter = False
            result.append(w)
        return result

    def issue(self, window):
        counter = self.next_slot[window.s]
        index = counter[window.plane]
        counter[window.plane] = (index + 1) & 3
        window.slot = (window.s << 3) | (window.plane << 2) | index
        word = window.request(self.inst_id)
        self.requests.append((self.picture.index, word))
        if self.trace:
            self.win_trace.append((window.record(), word, window))

    def source(self, window):
        pic = self.picture
        fwd, bwd, own = self.buffers[pic.index]
        if window.own_frame:
            return own
        return bwd if window.s else fwd

    def window_samples(self, window, component=0):
        view = self.store.view(self.source(window), window.plane,
                               window.field, window.parity, component)
        return view.window(window.wx, window.wy, window.ww, window.wh)

    def window_prediction(self, window, component=0):
        samples = self.window_samples(window, component)
        fx, fy = window.fraction
        rc = self.picture.rc
        if window.quarter:
            return predict_qpel(samples, window.ww - 1, fx, fy, rc)
        return predict_halfpel(samples, window.ww - 1, window.wh - 1, fx, fy,
                               rc)

    # ------------------------------------------------------------------
    # prediction
    # ------------------------------------------------------------------
    def predict(self, desc):
        pic = self.picture
        motion = desc["motion"]
        streams = []
        for s in (0, 1):
            if not desc["direction"] >> s & 1:
                continue
            wins = self.windows(desc, s)
            for w in wins:
                self.issue(w)
            luma = {w.k: w for w in wins if w.plane == 0}
            chroma = {w.k: w for w in wins if w.plane == 1}
            lp = {k: self.window_prediction(w) for k, w in luma.items()}
            cp = {k: [self.window_prediction(w, cc) for cc in (0, 1)]
                  for k, w in chroma.items()}

            if pic.mpeg4 and motion == MOT_FOUR_VECTOR:
                y16 = [[lp[(r >> 3) * 2 + (c >> 3)][r & 7][c & 7]
                        for c in range(16)] for r in range(16)]
                streams.append((y16, cp[0]))
            elif pic.mpeg4 or motion == MOT_FRAME or (
                    motion == MOT_FIELD and not pic.frame_picture):
                streams.append((lp[0], cp[0]))
            elif motion == MOT_16X8:
                y16 = lp[0] + lp[1]
                c8 = [cp[0][cc] + cp[1][cc] for cc in (0, 1)]
                streams.append((y16, c8))
            elif motion == MOT_FIELD:
                streams.append(self.interleave(lp[0], lp[1], cp[0], cp[1]))
            elif pic.frame_picture:
                streams.append(self.interleave(lp[0], lp[1], cp[0], cp[1]))
                streams.append(self.interleave(lp[2], lp[3], cp[2], cp[3]))
            else:
                streams.append((lp[0], cp[0]))
                streams.append((lp[1], cp[1]))
        self.reconstruct(desc, streams)

    @staticmethod
    def interleave(top, bottom, chroma_top, chroma_bottom):
        # frame row R takes field row R >> 1 of field R & 1
        y16 = [(top, bottom)[r & 1][r >> 1] for r in range(16)]
        c8 = [[(chroma_top[cc], chroma_bottom[cc])[r & 1][r >> 1]
               for r in range(8)] for cc in (0, 1)]
        return (y16, c8)

    def predict_gmc(self, desc):
        pic = self.picture
        if pic.warp is None:
            count = pic.gmc_points if pic.gmc_points else 1
            points = pic.points if pic.gmc_points else [(0, 0)] * 3
            pic.warp = Warp(pic.width, pic.height, points, count,
                            pic.gmc_accuracy)
        warp = pic.warp
        mx = desc["mb_x"]
        my = desc["mb_y"]
        fwd = self.buffers[pic.index][0]
        y16 = [[0] * 16 for _ in range(16)]
        c8 = [[[0] * 8 for _ in range(8)] for _ in range(2)]
        for block in range(6):
            plane = 0 if block < 4 else 1
            g = warp.segment[plane]
            plane_w = pic.width if plane == 0 else pic.width // 2
            plane_h = pic.height if plane == 0 else pic.height // 2
            if plane == 0:
                view = self.store.view(fwd, 0, 0, 0)
                i0 = 16 * mx + 8 * (block & 1)
                j0 = 16 * my + 8 * (block >> 1)
            else:
                view = self.store.view(fwd, 1, 0, 0, block - 4)
                i0 = 8 * mx
                j0 = 8 * my
            for row in range(8):
                # Positions are saturated to -1 .. size-1 of the plane,
                # which changes no clamped sample and no request.
                lanes = [saturate(warp.split(warp.position(plane, i0 + c,
                                                           j0 + row)),
                                  plane_w, plane_h)
                         for c in range(8)]
                for first in range(0, 8, g):
                    a = lanes[first]
                    b = lanes[first + g - 1]
                    wx = min(a[0], b[0])
                    wy = min(a[2], b[2])
                    w = self.make_window(0, plane, block, wx, wy,
                                         max(a[0], b[0]) - wx + 2,
                                         max(a[2], b[2]) - wy + 2, 0, 0,
                                         1 if plane == 0 else 0)
                    self.issue(w)
                values = [gmc_sample(view, x, fx, y, fy, warp.log2s, pic.rc)
                          for (x, fx, y, fy) in lanes]
                if plane == 0:
                    r = 8 * (block >> 1) + row
                    y16[r][8 * (block & 1):8 * (block & 1) + 8] = values
                else:
                    c8[block - 4][row] = values
                if self.trace:
                    self.gpos_trace.append((self.gpos_record(lanes), lanes,
                                            block, row))
        self.reconstruct(desc, [(y16, c8)])

    # ------------------------------------------------------------------
    # reconstruction and output
    # ------------------------------------------------------------------
    def next_residual_block(self):
        block = []
        for _ in range(8):
            row = []
            for _ in range(2):
                word = self.residuals[self.residual_pos]
                self.residual_pos += 1
                row.extend(sbits(word, 16 * n + 15, 16 * n) for n in range(4))
            block.append(row)
        return block

    def reconstruct(self, desc, streams):
        pic = self.picture
        _, _, own = self.buffers[pic.index]
        mx = desc["mb_x"]
        my = desc["mb_y"]
        for block in range(6):
            if desc["cbp"] >> block & 1:
                residual = self.next_residual_block()
            else:
                residual = [[0] * 8 for _ in range(8)]
            rows = []
            for row in range(8):
                preds = []
                for y16, c8 in streams:
                    if block < 4:
                        r = 8 * (block >> 1) + row
                        c = 8 * (block & 1)
                        preds.append(y16[r][c:c + 8])
                    else:
                        preds.append(c8[block - 4][row])
                if not preds:
                    p0 = [0] * 8
                    p1 = [0] * 8
                    pred = p0
                elif len(preds) == 1:
                    p0 = preds[0]
                    p1 = [0] * 8
                    pred = p0
                else:
                    p0, p1 = preds
                    pred = [(a + b + 1) >> 1 for a, b in zip(p0, p1)]
                out = [clip255(p + e) for p, e in zip(pred, residual[row])]
                word = 0
                for n, v in enumerate(out):
                    word |= v << (8 * n)

                # output position in the frame being written
                if block < 4:
                    plane = 0
                    line = 16 * my + 8 * (block >> 1) + row
                    column = 16 * mx + 8 * (block & 1)
                else:
                    plane = block - 3
                    line = 8 * my + row
                    column = 8 * mx
                frame_row = line if pic.frame_picture else 2 * line + pic.parity
                position = (own << 28) | (plane << 26) | (frame_row << 12) \
                    | column
                self.pixels.append((word, position))
                rows.append((frame_row, plane, column, out))
                if self.trace:
                    self.prd_trace.append(
                        (self.prd_record(p0, p1, len(preds) == 2, block, row),
                         pack_row(pred), p0, p1, len(preds) == 2, block, row,
                         out))
            for frame_row, plane, column, out in rows:
                self.store.write_row(own, plane, frame_row, column, out)
        self.mb_count += 1

    # ------------------------------------------------------------------
    # trace records
    # ------------------------------------------------------------------
    def mbd_record(self, desc):
        pic = self.picture
        word = put(0, pic.mpeg4, 0, 1)
        word = put(word, pic.structure, 1, 2)
        word = put(word, pic.top_field_first, 3, 1)
        word = put(word, pic.quarter_sample_luma, 4, 1)
        word = put(word, pic.rc, 5, 1)
        word = put(word, pic.second_field, 6, 1)
        word = put(word, pic.p_picture, 7, 1)
        word = put(word, int(desc["picture_start"]), 8, 1)
        word = put(word, pic.width, 9, 12)
        word = put(word, pic.height, 21, 12)
        word = put(word, desc["mb_x"], 33, 8)
        word = put(word, desc["mb_y"], 41, 8)
        word = put(word, desc["direction"], 49, 2)
        word = put(word, desc["motion"], 51, 3)
        word = put(word, desc["cbp"], 54, 6)
        for (s, k), (vx, vy, fs) in desc["luma"].items():
            base = 60 + 27 * (4 * s + k)
            word = put(word, vx, base, 13)
            word = put(word, vy, base + 13, 13)
            word = put(word, fs, base + 26, 1)
        for (s, k), (cx, cy) in desc["chroma"].items():
            base = 276 + 24 * (4 * s + k)
            word = put(word, cx, base, 12)
            word = put(word, cy, base + 12, 12)
        return word

    @staticmethod
    def prd_record(p0, p1, average, block, row):
        word = pack_row(p0) | (pack_row(p1) << 64)
        word = put(word, int(average), 128, 1)
        word = put(word, block, 129, 3)
        word = put(word, row, 132, 3)
        word = put(word, int(block == 5 and row == 7), 135, 1)
        return word

    @staticmethod
    def gpos_record(lanes):
        word = 0
        for j, (x, fx, y, fy) in enumerate(lanes):
            base = 34 * j
            word = put(word, x, base, 13)
            word = put(word, fx, base + 13, 4)
            word = put(word, y, base + 17, 13)
            word = put(word, fy, base + 30, 4)
        return word


def saturate(position, width, height):
    x, fx, y, fy = position
    return (min(max(x, -1), width - 1), fx, min(max(y, -1), height - 1), fy)


def pack_row(samples):
    word = 0
    for n, v in enumerate(samples):
        word |= (v & 0xFF) << (8 * n)
    return word


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle
                if line.strip() and not line.startswith("//")]


def load_store(words, width, height, count):
    store = FrameStore(width, height, count)
    data = bytearray()
    for word in words:
        data += word.to_bytes(8, "little")
    luma_size = width * height
    chroma_size = width * (height // 2)
    base = 0
    for b in range(count):
        store.luma[b][:] = data[base:base + luma_size]
        base += luma_size
        store.chroma[b][:] = data[base:base + chroma_size]
        base += chroma_size
    return store


def store_words(store):
    data = bytearray()
    for b in range(len(store.luma)):
        data += store.luma[b]
        data += store.chroma[b]
    return [int.from_bytes(data[i:i + 8], "little")
            for i in range(0, len(data), 8)]


def unpack_pictures(words):
    return [(w & 0xF, (w >> 4) & 0xF, (w >> 8) & 0xF) for w in words]


def run_model(commands, residuals, store, buffers, trace=False):
    core = Core(store, buffers, residuals, trace=trace)
    for word in commands:
        core.command(word)
    return core


def load_case(folder):
    params = read_hex(os.path.join(folder, "params.hex"))
    width, height = params[6], params[7]
    store = load_store(read_hex(os.path.join(folder, "fb.hex")), width,
                       height, params[5])
    commands = read_hex(os.path.join(folder, "cmd.hex"))
    residuals = read_hex(os.path.join(folder, "res.hex"))
    buffers = unpack_pictures(read_hex(os.path.join(folder, "pic.hex")))
    return params, store, commands, residuals, buffers


def check_case(folder):
    params, store, commands, residuals, buffers = load_case(folder)
    core = run_model(commands, residuals, store, buffers)
    expected_req = read_hex(os.path.join(folder, "req.hex"))
    expected_pix = read_hex(os.path.join(folder, "pix.hex"))
    expected_pos = read_hex(os.path.join(folder, "pixpos.hex"))
    got_req = [(p << 48) | w for p, w in core.requests]
    failures = 0
    for name, got, want in (("request", got_req, expected_req),
                            ("output", [w for w, _ in core.pixels],
                             expected_pix),
                            ("position", [p for _, p in core.pixels],
                             expected_pos)):
        if len(got) != len(want):
            print(f"{folder}: {len(got)} {name} words, case has {len(want)}")
            failures += 1
        for n, (a, b) in enumerate(zip(got, want)):
            if a != b:
                print(f"{folder}: {name} {n}: model {a:016x} case {b:016x}")
                failures += 1
                break
    counts = [len(commands), len(residuals), len(core.requests),
              len(core.pixels), len(buffers)]
    if params[:5] != counts:
        print(f"{folder}: params {params[:5]} against {counts}")
        failures += 1
    if core.residual_pos != len(residuals):
        print(f"{folder}: {core.residual_pos} of {len(residuals)} residual "
              "words used")
        failures += 1
    print(f"{folder}: {core.mb_count} macroblocks, {len(core.requests)} "
          f"requests, {core.cmd_errors} command errors, "
          f"{'FAIL' if failures else 'ok'}")
    return failures == 0


# ----------------------------------------------------------------------------
# Traces
# ----------------------------------------------------------------------------
def hex_digits(width):
    return (width + 3) // 4


def write_trace(folder, out_root):
    _, store, commands, residuals, buffers = load_case(folder)
    core = run_model(commands, residuals, store, buffers, trace=True)
    name = os.path.basename(os.path.normpath(folder))
    out = os.path.realpath(os.path.join(out_root, name))
    os.makedirs(out, exist_ok=True)

    def emit(stem, lines):
        with open(os.path.join(out, stem + ".hex"), "w") as hex_file, \
                open(os.path.join(out, stem + ".txt"), "w") as txt_file:
            for word, width, comment in lines:
                text = f"{word:0{hex_digits(width)}x}"
                hex_file.write(text + "\n")
                txt_file.write(f"{text}  // {comment}\n")

    mbd = []
    for n, (word, desc) in enumerate(core.mbd_trace):
        vectors = " ".join(
            f"L{s}{k}=({vx},{vy},fs{fs})"
            for (s, k), (vx, vy, fs) in sorted(desc["luma"].items()))
        chroma = " ".join(f"C{s}{k}=({cx},{cy})" for (s, k), (cx, cy)
                          in sorted(desc["chroma"].items()))
        mbd.append((word, 468,
                    f"mb {n} ({desc['mb_x']},{desc['mb_y']}) dir "
                    f"{desc['direction']} {MOTION_NAMES[desc['motion']]} "
                    f"cbp {desc['cbp']:02x} {vectors} {chroma}".rstrip()))
    emit("mbd", mbd)

    win = []
    req = []
    for n, (record, word, w) in enumerate(core.win_trace):
        comment = (f"win {n} slot {w.slot:x} s{w.s} {'C' if w.plane else 'Y'}"
                   f" k{w.k} org ({w.wx},{w.wy}) {w.ww}x{w.wh} "
                   f"{'field' if w.field else 'frame'} par {w.parity} "
                   f"split {w.split} own {w.own_frame} y {w.y_first} rows "
                   f"{w.rows} xw {w.x_word}")
        win.append((record, 83, comment))
        req.append((word, 48, comment))
    emit("win", win)
    emit("req", req)

    prd = []
    pred = []
    for record, averaged, p0, p1, average, block, row, samples in \
            core.prd_trace:
        comment = (f"b{block} r{row} p0 {' '.join(f'{v:3d}' for v in p0)} | "
                   f"p1 {' '.join(f'{v:3d}' for v in p1)} | avg {int(average)}")
        prd.append((record, 136, comment))
        pred.append((averaged, 64,
                     f"b{block} r{row} pred "
                     f"{' '.join(f'{v:3d}' for v in unpack_row(averaged))} | "
                     f"out {' '.join(f'{v:3d}' for v in samples)}"))
    emit("prd", prd)
    emit("pred", pred)

    gpos = []
    for record, lanes, block, row in core.gpos_trace:
        comment = f"b{block} r{row} " + " ".join(
            f"({x}+{fx},{y}+{fy})" for x, fx, y, fy in lanes)
        gpos.append((record, 34 * 8, comment))
    emit("gpos", gpos)
    print(f"{name}: {len(mbd)} macroblocks, {len(win)} windows, "
          f"{len(gpos)} GMC rows written to {out}")


def unpack_row(word):
    return [(word >> (8 * n)) & 0xFF for n in range(8)]


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def selftest():
    results = []

    def check(name, got, want):
        results.append((name, got == want))
        print(f"{'ok  ' if got == want else 'FAIL'} {name}: got {got}, "
              f"expected {want}")

    # half-pel (1,1) of 10, 20, 30, 42: (102 + 2 - rc) >> 2
    window = [[10, 20], [30, 42]]
    check("MPEG-4 half-pel (1,1) rc 0",
          predict_halfpel(window, 1, 1, 1, 1, 0)[0][0], 26)
    check("MPEG-4 half-pel (1,1) rc 1",
          predict_halfpel(window, 1, 1, 1, 1, 1)[0][0], 25)
    check("MPEG-4 half-pel (1,0) rc 1 of 10, 21",
          predict_halfpel([[10, 21], [0, 0]], 1, 1, 1, 0, 1)[0][0], 15)

    # 8-tap half sample between 100 and 120 with neighbours 90, 130, 80, 140,
    # 70, 150: 20*220 - 6*220 + 3*220 - 220 = 3520, (3520 + 16) >> 5 = 110
    row = [70, 80, 90, 100, 120, 130, 140, 150, 160]
    check("quarter-pel half sample", qpel_half(row, 3, 8, 0), 110)
    # left edge mirroring: taps -3..4 of a ramp 0, 8, 16 .. read
    # 16, 8, 0, 0, 8, 16, 24, 32: 160 - 96 + 96 - 48 = 112, (112 + 16) >> 5 = 4
    ramp = [8 * n for n in range(9)]
    check("quarter-pel mirrored half sample", qpel_half(ramp, 0, 8, 0), 4)
    # quarter position 1 at that edge: (0 + 4 + 1) >> 1 = 2
    check("quarter-pel fx 1 at the edge", qpel_pass(ramp, 8, 1, 0)[0], 2)

    # MPEG-2 wrap, f_code 1: prediction 14, code +5 gives 19 -> -13
    check("MPEG-2 vector wrap high", decode_component(5, 0, 1, 14, False), -13)
    # f_code 2: prediction -30, code -2 residual 1: delta -4 -> -34 -> 30
    check("MPEG-2 vector wrap low", decode_component(-2, 1, 2, -30, False), 30)
    # MPEG-4 f_code 1 wraps at 32
    check("MPEG-4 vector wrap", decode_component(3, 0, 1, 30, True), -31)

    # dual prime, frame picture, top_field_first 1, v = (5, -3), dmv (1, -1):
    # top from bottom: m 1, e -1 -> (3 + 1, -2 - 1 - 1) = (4, -4)
    # bottom from top: m 3, e +1 -> (8 + 1, -5 + 1 - 1) = (9, -5)
    check("dual prime m 1", dual_prime_opposite((5, -3), (1, -1), 1, -1),
          (4, -4))
    check("dual prime m 3", dual_prime_opposite((5, -3), (1, -1), 3, 1),
          (9, -5))

    # four-vector chroma: half-pel sum 3 + 4 + 5 + 7 = 19 -> 2 + T[3] = 3;
    # sum -(1 + 1 + 1 + 2) = -5 -> -(0 + T[5]) = -1
    check("four-vector chroma",
          chroma_mpeg4_four([(3, -1), (4, -1), (5, -1), (7, -2)], 0), (3, -1))
    # quarter-pel 1MV chroma: v = -7 -> h = -3 -> (-2) | 1 = -1
    check("quarter-pel chroma", chroma_mpeg4((-7, 6), 1), (-1, 1))
    check("MPEG-2 chroma", chroma_mpeg2((-7, 7)), (-3, 3))

    # one-point GMC at 1/2 pel, d = (3, -1): spr0 = (3, -1) in half pels,
    # chroma offset (3 >> 1 | 1, -1 >> 1 | 1) = (1, -1)
    warp = Warp(64, 48, [(3, -1), (0, 0), (0, 0)], 1, 0)
    check("GMC one point luma position", warp.position(0, 4, 2), (11, 3))
    check("GMC one point chroma position", warp.position(1, 4, 2), (9, 3))
    # a two-point identity warp puts luma pixel (5, 7) at (5, 7) in 1/16 pel
    warp = Warp(64, 48, [(0, 0), (0, 0), (0, 0)], 2, 3)
    check("GMC two point identity", warp.position(0, 5, 7), (80, 112))

    failed = [name for name, good in results if not good]
    print(f"{len(results) - len(failed)} of {len(results)} checks passed")
    return not failed


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Tawny-MC reference model")
    parser.add_argument("cases", nargs="*", help="case folders to check")
    parser.add_argument("--trace", action="store_true",
                        help="write debug traces of the cases")
    parser.add_argument("--out", default=None,
                        help="trace folder (default build/model)")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    good = True
    if args.selftest:
        good = selftest() and good
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out_root = args.out or os.path.join(root, "build", "model")
    for folder in args.cases:
        if args.trace:
            write_trace(folder, out_root)
        else:
            good = check_case(folder) and good
    if not args.selftest and not args.cases:
        parser.print_help()
        return 2
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
