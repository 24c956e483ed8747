#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Testbench case generator for Tawny-MC
# ============================================================================
"""Writes every folder under tests/cases/ (params.hex, cmd.hex, res.hex,
req.hex, pix.hex, pixpos.hex, pic.hex and fb.hex, as doc/verification.rst
defines them). The expected requests and output words come from
model/tawny_model.py. Each case has its own fixed seed, so a rerun writes
byte-identical files.

    python3 model/gen_cases.py [NAME ...]
"""

import os
import random
import sys
import zlib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tawny_model as tm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# ----------------------------------------------------------------------------
# Command words
# ----------------------------------------------------------------------------
def picture_word(width, height, mpeg4=0, structure=3, top_field_first=1,
                 quarter_sample=0, rounding_type=0, gmc_points=0,
                 gmc_accuracy=0, second_field=0, p_picture=0,
                 f_code=((15, 15), (15, 15))):
    word = tm.OP_PICTURE << 60
    word |= mpeg4 << 59
    word |= structure << 57
    word |= top_field_first << 56
    word |= quarter_sample << 55
    word |= rounding_type << 54
    word |= gmc_points << 52
    word |= gmc_accuracy << 50
    word |= second_field << 49
    word |= p_picture << 48
    word |= f_code[0][0] << 44
    word |= f_code[0][1] << 40
    word |= f_code[1][0] << 36
    word |= f_code[1][1] << 32
    word |= width << 20
    word |= height << 8
    return word


def gmc_point_word(index, du, dv):
    return (tm.OP_GMC_POINT << 60) | (index << 58) | ((du & 0xFFFF) << 16) \
        | (dv & 0xFFFF)


def mb_word(mb_x, mb_y, direction, motion, cbp, pmv_reset=0):
    return (tm.OP_MB << 60) | (mb_x << 52) | (mb_y << 44) | (direction << 42) \
        | (motion << 39) | (cbp << 33) | (pmv_reset << 32)


def vector_word(s, r, codes, residuals, field_select=0, dmvector=(0, 0),
                pred=None):
    word = (tm.OP_VECTOR << 60) | (s << 59) | (r << 57) | (field_select << 56)
    word |= (codes[0] & 0x7F) << 49
    word |= (residuals[0] & 0xFF) << 41
    word |= (codes[1] & 0x7F) << 34
    word |= (residuals[1] & 0xFF) << 26
    if pred is not None:
        word |= ((pred[0] & 0xFFF) << 12) | (pred[1] & 0xFFF)
    else:
        word |= ((dmvector[0] & 3) << 22) | ((dmvector[1] & 3) << 20)
    return word


def whole_word(s, r, vector):
    return (tm.OP_VECTOR_WHOLE << 60) | (s << 59) | (r << 57) \
        | ((vector[0] & 0xFFF) << 12) | (vector[1] & 0xFFF)


def raw_delta(code, residual, f_code):
    f = 1 << (f_code - 1)
    if f == 1 or code == 0:
        return code
    magnitude = (abs(code) - 1) * f + residual + 1
    return magnitude if code > 0 else -magnitude


def vector_range(f_code, mpeg4):
    f = 1 << (f_code - 1)
    half = (32 if mpeg4 else 16) * f
    return -half, half - 1


def encode(target, prediction, f_code, mpeg4):
    """motion_code and motion_residual that rebuild target from prediction."""
    f = 1 << (f_code - 1)
    low, high = vector_range(f_code, mpeg4)
    delta = target - prediction
    if delta < low:
        delta += 2 * (high + 1)
    if delta > high:
        delta -= 2 * (high + 1)
    if delta == 0:
        return 0, 0
    if f == 1:
        return delta, 0
    magnitude = abs(delta)
    code = (magnitude - 1) // f + 1
    residual = (magnitude - 1) % f
    return (code if delta > 0 else -code), residual


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, width, height, buffers):
        self.name = name
        self.rng = random.Random(zlib.crc32(name.encode()))
        self.width = width
        self.height = height
        store = tm.FrameStore(width, height, buffers)
        for b in range(buffers):
            store.luma[b][:] = self.rng.randbytes(len(store.luma[b]))
            store.chroma[b][:] = self.rng.randbytes(len(store.chroma[b]))
        self.initial = store.copy()
        self.commands = []
        self.residuals = []
        self.pictures = []
        self.core = tm.Core(store, self.pictures, self.residuals)
        self.coverage = {}
        self.fraction_cycle = {}

    def note(self, key):
        self.coverage[key] = self.coverage.get(key, 0) + 1

    def send(self, word):
        self.commands.append(word)
        self.core.command(word)

    @property
    def pic(self):
        return self.core.picture

    # ------------------------------------------------------------------
    # pictures
    # ------------------------------------------------------------------
    def picture(self, forward, backward, written, **fields):
        self.pictures.append((forward, backward, written))
        self.send(picture_word(self.width, self.height, **fields))

    def gmc_points(self, points):
        for index, (du, dv) in enumerate(points):
            self.send(gmc_point_word(index, du, dv))

    # ------------------------------------------------------------------
    # residuals
    # ------------------------------------------------------------------
    def residual_block(self, intra):
        rng = self.rng
        samples = []
        for _ in range(64):
            pick = rng.random()
            if intra:
                value = rng.randrange(256) if pick < 0.9 else \
                    rng.choice([-300, -1, 256, 400, -32768, 32767])
            elif pick < 0.8:
                value = rng.randint(-24, 24)
            elif pick < 0.97:
                value = rng.randint(-255, 255)
            else:
                value = rng.choice([-32768, 32767, -256, 256])
            samples.append(value & 0xFFFF)
        for row in range(8):
            for half in range(2):
                word = 0
                for n in range(4):
                    word |= samples[8 * row + 4 * half + n] << (16 * n)
                self.residuals.append(word)

    def random_cbp(self):
        pick = self.rng.random()
        if pick < 0.15:
            return 0
        if pick < 0.3:
            return 0x3F
        return self.rng.randrange(64)

    # ------------------------------------------------------------------
    # macroblocks
    # ------------------------------------------------------------------
    def macroblock(self, mb_x, mb_y, direction, motion, vectors, cbp=None,
                   pmv_reset=0):
        if cbp is None:
            cbp = self.random_cbp()
        for block in range(6):
            if cbp >> block & 1:
                self.residual_block(direction == 0)
        self.note(f"motion {tm.MOTION_NAMES[motion]} dir {direction}")
        self.send(mb_word(mb_x, mb_y, direction, motion, cbp, pmv_reset))
        for word in vectors:
            self.send(word)

    def intra(self, mb_x, mb_y, cbp=None, pmv_reset=1):
        self.macroblock(mb_x, mb_y, 0, 0, [], cbp, pmv_reset)

    # MPEG-4 ----------------------------------------------------------
    def m4_vector(self, s, r, target, pred=None, wrap=None):
        """VECTOR word for an MPEG-4 target vector; wrap forces the range
        wrap at the 'high' or 'low' end."""
        f_code = self.pic.f_code[s][0]
        low, high = vector_range(f_code, True)
        if pred is None:
            pred = []
            for t in range(2):
                if wrap == "high" and t == 0:
                    pred.append(high - self.rng.randrange(4))
                elif wrap == "low" and t == 0:
                    pred.append(low + self.rng.randrange(4))
                else:
                    pred.append(self.rng.randint(max(low, -80), min(high, 80)))
        codes = []
        residuals = []
        for t in range(2):
            code, residual = encode(target[t], pred[t], f_code, True)
            codes.append(code)
            residuals.append(residual)
            self.note_wrap("m4", pred[t] + raw_delta(code, residual, f_code),
                           low, high)
        self.note_fraction(target)
        return vector_word(s, r, codes, residuals, pred=tuple(pred))

    def note_wrap(self, standard, raw, low, high):
        if raw > high:
            self.note(f"{standard} wrap high")
        if raw < low:
            self.note(f"{standard} wrap low")

    def note_fraction(self, vector):
        pic = self.pic
        q = 2 if pic.quarter_sample_luma else 1
        mask = (1 << q) - 1
        kind = "qpel" if q == 2 else "half"
        self.note(f"{kind} rc{pic.rc} frac {vector[0] & mask},"
                  f"{vector[1] & mask}")

    def m4_target(self, mb_x, mb_y, s, spread=None, outward=None):
        """Random luma vector; outward names edges the block reaches past."""
        pic = self.pic
        q = 2 if pic.quarter_sample_luma else 1
        f_code = pic.f_code[s][0]
        low, high = vector_range(f_code, True)
        unit = 1 << q
        if spread is None:
            spread = 6 * unit
        vector = [self.rng.randint(-spread, spread) for _ in range(2)]
        if outward:
            mbs_x = pic.width // 16
            mbs_y = pic.height // 16
            for edge in outward:
                far = self.rng.randint(2, 24) * unit + self.rng.randrange(unit)
                if edge == "left":
                    vector[0] = -16 * mb_x * unit - far
                elif edge == "right":
                    vector[0] = 16 * (mbs_x - mb_x) * unit - 8 * unit + far
                elif edge == "top":
                    vector[1] = -16 * mb_y * unit - far
                elif edge == "bottom":
                    vector[1] = 16 * (mbs_y - mb_y) * unit - 8 * unit + far
        if outward:
            self.note("unrestricted " + "+".join(sorted(outward)))
        return tuple(clamp_range(v, low, high) for v in vector)

    # MPEG-2 ----------------------------------------------------------
    def m2_vectors(self, mb_x, mb_y, motion, directions, pmv_reset=0,
                   spread=None, dmvector=None):
        """Legal MPEG-2 vectors for one macroblock, as VECTOR words."""
        pic = self.pic
        count = self.core.vectors_announced(motion)
        for _ in range(2000):
            targets = {}
            selects = {}
            for s in directions:
                low, high = vector_range(pic.f_code[s][0], False)
                vlow, vhigh = vector_range(pic.f_code[s][1], False)
                for r in range(count):
                    sx = spread or (high + 1)
                    sy = spread or (vhigh + 1)
                    targets[(s, r)] = (
                        self.rng.randint(max(low, -sx), min(high, sx)),
                        self.rng.randint(max(vlow, -sy), min(vhigh, sy)))
                    selects[(s, r)] = self.rng.randrange(2)
            dmv = dmvector or (self.rng.randint(-1, 1),
                               self.rng.randint(-1, 1))
            if self.m2_legal(mb_x, mb_y, motion, directions, targets, selects,
                             dmv):
                break
        else:
            raise RuntimeError(f"{self.name}: no legal vector at "
                               f"({mb_x},{mb_y})")
        words = []
        for s in directions:
            for r in range(count):
                codes = []
                residuals = []
                for t in range(2):
                    scaled = (t == 1 and pic.frame_picture
                              and motion in (tm.MOT_FIELD, tm.MOT_DUAL_PRIME))
                    prediction = 0 if pmv_reset else self.core.pmv[r][s][t]
                    if scaled:
                        prediction >>= 1
                    f_code = pic.f_code[s][t]
                    code, residual = encode(targets[(s, r)][t], prediction,
                                            f_code, False)
                    low, high = vector_range(f_code, False)
                    self.note_wrap("m2", prediction
                                   + raw_delta(code, residual, f_code),
                                   low, high)
                    codes.append(code)
                    residuals.append(residual)
                words.append(vector_word(s, r, codes, residuals,
                                         field_select=selects[(s, r)],
                                         dmvector=dmv))
                self.note(f"m2 frac {targets[(s, r)][0] & 1},"
                          f"{targets[(s, r)][1] & 1}")
        return words

    def m2_legal(self, mb_x, mb_y, motion, directions, targets, selects, dmv):
        pic = self.pic
        desc = {"mb_x": mb_x, "mb_y": mb_y, "motion": motion, "luma": {},
                "chroma": {}}
        count = self.core.vectors_announced(motion)
        for s in directions:
            vectors = [targets[(s, r)] for r in range(count)]
            fs = [selects[(s, r)] for r in range(count)]
            luma, chroma = tm.vector_roles(pic, motion, vectors, fs, dmv)
            for k, v in luma.items():
                desc["luma"][(s, k)] = v
            for k, v in chroma.items():
                desc["chroma"][(s, k)] = v
        for s in directions:
            for w in self.core.windows(desc, s):
                fx, fy = w.fraction
                if w.wx < 0 or w.wy < 0:
                    return False
                if w.wx + w.ww - 2 + fx > w.plane_width - 1:
                    return False
                if w.wy + w.wh - 2 + fy > w.plane_height - 1:
                    return False
        return True

    # ------------------------------------------------------------------
    # files
    # ------------------------------------------------------------------
    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        if self.core.pending is not None:
            raise RuntimeError(f"{self.name}: macroblock left open")

        # expected values from a fresh model run on the written inputs
        store = self.initial.copy()
        core = tm.run_model(self.commands, self.residuals, store,
                            self.pictures)
        if core.residual_pos != len(self.residuals):
            raise RuntimeError(f"{self.name}: residual count mismatch")
        params = [len(self.commands), len(self.residuals),
                  len(core.requests), len(core.pixels), len(self.pictures),
                  len(self.initial.luma), self.width, self.height]
        files = {
            "params.hex": (params, 8),
            "cmd.hex": (self.commands, 16),
            "res.hex": (self.residuals, 16),
            "req.hex": ([(p << 48) | w for p, w in core.requests], 16),
            "pix.hex": ([w for w, _ in core.pixels], 16),
            "pixpos.hex": ([p for _, p in core.pixels], 8),
            "pic.hex": ([f | (b << 4) | (o << 8)
                         for f, b, o in self.pictures], 8),
            "fb.hex": (tm.store_words(self.initial), 16),
        }
        for file_name, (words, digits) in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                for word in words:
                    handle.write(f"{word:0{digits}x}\n")
        print(f"{self.name:14s} {core.mb_count:3d} macroblocks "
              f"{len(core.requests):5d} requests {core.cmd_errors} errors")
        return core


def clamp_range(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
EDGES = {
    (0, 0): ("left", "top"), (1, 0): ("top",), (2, 0): ("top",),
    (3, 0): ("right", "top"), (0, 1): ("left",), (3, 1): ("right",),
    (0, 2): ("left", "bottom"), (1, 2): ("bottom",), (2, 2): ("bottom",),
    (3, 2): ("right", "bottom"),
}


def m4_fractions(case, vector):
    """Replaces the fraction of vector by the next one of a cycle."""
    pic = case.pic
    q = 2 if pic.quarter_sample_luma else 1
    cycle = case.fraction_cycle
    key = (q, pic.index)
    if key not in cycle or not cycle[key]:
        fractions = [(x, y) for x in range(1 << q) for y in range(1 << q)]
        case.rng.shuffle(fractions)
        cycle[key] = fractions
    fx, fy = cycle[key].pop()
    mask = (1 << q) - 1
    return ((vector[0] & ~mask) | fx, (vector[1] & ~mask) | fy)


def case_workload():
    case = Case("workload", 96, 64, 3)
    case.picture(0, 1, 2, mpeg4=1, quarter_sample=1, rounding_type=0,
                 f_code=((2, 0), (2, 0)))
    for mb_y in range(4):
        for mb_x in range(6):
            words = []
            for s in (0, 1):
                target = m4_fractions(case, case.m4_target(mb_x, mb_y, s,
                                                           spread=40))
                words.append(case.m4_vector(s, 0, target))
            case.macroblock(mb_x, mb_y, 3, tm.MOT_FRAME, words)
    return case


def case_mpeg4():
    case = Case("mpeg4", 64, 48, 4)
    order = [(x, y) for y in range(3) for x in range(4)]

    # P-VOPs at half-pel with both rounding types, then quarter-pel
    for index, (written, rc, qpel) in enumerate([(1, 0, 0), (2, 1, 0),
                                                 (3, 1, 1)]):
        case.picture(index, index, written, mpeg4=1, quarter_sample=qpel,
                     rounding_type=rc, f_code=((3, 0), (1, 0)))
        for n, (mb_x, mb_y) in enumerate(order):
            if n == 5 and index == 0:
                case.intra(mb_x, mb_y)
                continue
            outward = EDGES.get((mb_x, mb_y)) if (n + index) % 2 == 0 else None
            if n % 4 == 3:
                words = []
                for k in range(4):
                    target = m4_fractions(case, case.m4_target(
                        mb_x, mb_y, 0, outward=outward))
                    words.append(case.m4_vector(0, k, target))
                case.macroblock(mb_x, mb_y, 1, tm.MOT_FOUR_VECTOR, words)
                continue
            wrap = {1: "high", 6: "low"}.get(n)
            target = case.m4_target(mb_x, mb_y, 0, outward=outward)
            if wrap:
                low, high = vector_range(3, True)
                target = (low + 5 if wrap == "high" else high - 5, target[1])
            target = m4_fractions(case, target)
            case.macroblock(mb_x, mb_y, 1, tm.MOT_FRAME,
                            [case.m4_vector(0, 0, target, wrap=wrap)])

    # B-VOP: direct four-vector, interpolate, forward and backward only
    case.picture(2, 3, 0, mpeg4=1, quarter_sample=1, rounding_type=0,
                 f_code=((2, 0), (1, 0)))
    for n, (mb_x, mb_y) in enumerate(order):
        outward = EDGES.get((mb_x, mb_y)) if n % 3 == 0 else None
        kind = n % 4
        if kind == 0:
            words = []
            for s in (0, 1):
                for k in range(4):
                    target = m4_fractions(case, case.m4_target(
                        mb_x, mb_y, s, outward=outward))
                    words.append(whole_word(s, k, target))
                    case.note_fraction(target)
                    case.note("whole vector")
            case.macroblock(mb_x, mb_y, 3, tm.MOT_FOUR_VECTOR, words)
        elif kind == 1:
            words = [case.m4_vector(s, 0, m4_fractions(case, case.m4_target(
                mb_x, mb_y, s, outward=outward))) for s in (0, 1)]
            case.macroblock(mb_x, mb_y, 3, tm.MOT_FRAME, words)
        else:
            s = kind - 2
            target = m4_fractions(case, case.m4_target(mb_x, mb_y, s,
                                                       outward=outward))
            wrap = "low" if n == 6 else None
            if wrap:
                low, high = vector_range(case.pic.f_code[s][0], True)
                target = (high - 2, target[1])
            case.macroblock(mb_x, mb_y, 1 << s, tm.MOT_FRAME,
                            [case.m4_vector(s, 0, target, wrap=wrap)])
    return case


def mpeg2_picture(case, positions, plan, directions=(0,), f_code=1):
    """Macroblocks of an MPEG-2 picture; plan cycles through motion types."""
    pic = case.pic
    previous_row = None
    for n, (mb_x, mb_y) in enumerate(positions):
        motion = plan[n % len(plan)]
        pmv_reset = int(mb_y != previous_row)
        previous_row = mb_y
        if motion is None:
            case.intra(mb_x, mb_y)
            continue
        if motion == tm.MOT_DUAL_PRIME:
            direction = 1
        else:
            direction = directions[n % len(directions)]
        carried = [s for s in (0, 1) if direction >> s & 1]
        words = case.m2_vectors(mb_x, mb_y, motion, carried, pmv_reset)
        if motion == tm.MOT_DUAL_PRIME:
            case.note(f"dual prime {'frame tff' if pic.frame_picture else 'field parity'} "
                      f"{pic.top_field_first if pic.frame_picture else pic.parity}")
        case.macroblock(mb_x, mb_y, direction, motion, words,
                        pmv_reset=pmv_reset)


def case_mpeg2():
    case = Case("mpeg2", 64, 64, 4)
    rng = case.rng
    frame_mbs = [(x, y) for y in range(4) for x in range(4)]
    field_mbs = [(x, y) for y in range(2) for x in range(4)]
    frame, field, dual = tm.MOT_FRAME, tm.MOT_FIELD, tm.MOT_DUAL_PRIME
    m16x8 = tm.MOT_16X8

    def some(positions, count):
        chosen = sorted(rng.sample(positions, count),
                        key=lambda p: (p[1], p[0]))
        return chosen

    # frame P pictures, top_field_first 1 and 0
    case.picture(0, 0, 2, top_field_first=1, f_code=((1, 1), (15, 15)))
    mpeg2_picture(case, some(frame_mbs, 8),
                  [frame, field, dual, None, dual, field, frame, dual], (1,))
    case.picture(2, 2, 3, top_field_first=0, f_code=((2, 2), (15, 15)))
    mpeg2_picture(case, some(frame_mbs, 8),
                  [dual, field, dual, frame, dual, None, field, dual], (1,))

    # field P frame, top first: second field reads its own first field
    case.picture(3, 3, 1, structure=1, f_code=((1, 1), (15, 15)))
    mpeg2_picture(case, field_mbs, [field, m16x8, dual, field, dual, m16x8,
                                    dual, field], (1,))
    case.picture(3, 3, 1, structure=2, second_field=1, p_picture=1,
                 f_code=((2, 1), (15, 15)))
    mpeg2_picture(case, field_mbs, [dual, field, m16x8, dual, field, m16x8,
                                    dual, field], (1,))

    # frame B picture
    case.picture(3, 1, 0, top_field_first=1, f_code=((2, 1), (1, 2)))
    mpeg2_picture(case, some(frame_mbs, 8), [frame, field, frame, field,
                                             None, frame, field, field],
                  (3, 1, 2, 3))

    # field B picture, bottom field first
    case.picture(1, 3, 2, structure=2, f_code=((1, 1), (2, 2)))
    mpeg2_picture(case, field_mbs, [field, m16x8, field, m16x8, None, m16x8,
                                    field, m16x8], (3, 2, 1, 3))

    # field P frame, bottom first: second field is top and reads the bottom
    case.picture(0, 0, 3, structure=2, f_code=((1, 1), (15, 15)))
    mpeg2_picture(case, field_mbs[:4], [dual, field, dual, m16x8], (1,))
    case.picture(0, 0, 3, structure=1, second_field=1, p_picture=1,
                 f_code=((1, 1), (15, 15)))
    mpeg2_picture(case, field_mbs[:4], [dual, m16x8, dual, field], (1,))
    return case


def gmc_trajectory(case, points, accuracy, segment, width, height):
    """Trajectories whose warp has the wanted luma segment size."""
    rng = case.rng
    steps = {8: (0.6, 2.0), 4: (2.3, 4.8), 2: (5.3, 14), 1: (16, 30)}
    low, high = steps[segment]
    for _ in range(5000):
        d0 = (rng.randint(-60, 60), rng.randint(-60, 60))
        step = rng.uniform(low, high) * rng.choice([1, -1])
        turn = rng.uniform(-0.5, 0.5) * abs(step)
        d1 = (int(2 * width * (step - 1)) - d0[0],
              int(2 * width * turn) - d0[1])
        d2 = (int(2 * height * rng.uniform(-0.4, 0.4)) - d0[0],
              int(2 * height * (rng.uniform(0.5, 2.5) - 1)) - d0[1])
        trajectory = [d0, d1, d2][:points]
        if any(abs(v) > 16383 for p in trajectory for v in p):
            continue
        warp = tm.Warp(width, height, trajectory + [(0, 0)] * 3, points,
                       accuracy)
        if warp.segment[0] == segment:
            return trajectory, warp
    raise RuntimeError("no trajectory for the wanted segment size")


def case_gmc():
    case = Case("gmc", 64, 48, 3)
    rng = case.rng
    positions = [(x, y) for y in range(3) for x in range(4)]
    cycle = [8, 4, 2, 1]
    picture = 0
    for points in (1, 2, 3):
        for accuracy in range(4):
            if points == 1:
                segment = 8
                trajectory = [(rng.randint(-80, 80), rng.randint(-80, 80))]
            else:
                segment = cycle[(accuracy + points) % 4]
                trajectory, _ = gmc_trajectory(case, points, accuracy,
                                               segment, 64, 48)
            forward = picture % 2
            case.picture(forward, forward, 2, mpeg4=1, gmc_points=points,
                         gmc_accuracy=accuracy, rounding_type=picture % 2,
                         quarter_sample=accuracy & 1,
                         f_code=((2, 0), (1, 0)))
            case.gmc_points(trajectory)
            warp = tm.Warp(64, 48, trajectory + [(0, 0)] * 3, points,
                           accuracy)
            case.note(f"gmc points {points} accuracy {accuracy} segments "
                      f"{warp.segment[0]}/{warp.segment[1]}")
            count = 2 if segment == 1 else 3
            chosen = rng.sample(positions, count)
            for mb_x, mb_y in chosen:
                case.macroblock(mb_x, mb_y, 1, tm.MOT_GMC, [])
            if picture % 3 == 0:
                mb_x, mb_y = rng.choice(positions)
                target = m4_fractions(case, case.m4_target(mb_x, mb_y, 0))
                case.macroblock(mb_x, mb_y, 1, tm.MOT_FRAME,
                                [case.m4_vector(0, 0, target)])
            if picture % 4 == 1:
                mb_x, mb_y = rng.choice(positions)
                case.intra(mb_x, mb_y)
            picture += 1

    # offsets far beyond the picture, and a warp that is a translation
    case.picture(0, 0, 2, mpeg4=1, gmc_points=1, gmc_accuracy=0,
                 f_code=((1, 0), (1, 0)))
    case.gmc_points([(16000, -16000)])
    case.note("gmc far offset")
    case.macroblock(0, 0, 1, tm.MOT_GMC, [])
    case.macroblock(3, 2, 1, tm.MOT_GMC, [])
    case.picture(1, 1, 2, mpeg4=1, gmc_points=3, gmc_accuracy=3,
                 rounding_type=1, f_code=((1, 0), (1, 0)))
    case.gmc_points([(7, -5), (0, 0), (0, 0)])
    case.note("gmc three-point translation")
    case.macroblock(1, 1, 1, tm.MOT_GMC, [])
    case.macroblock(3, 0, 1, tm.MOT_GMC, [])
    return case


def case_barrier():
    case = Case("barrier", 64, 48, 4)
    order = [(x, y) for y in range(3) for x in range(4)]
    for index in range(3):
        written = index + 1
        case.picture(index, index, written, mpeg4=1, rounding_type=index & 1,
                     quarter_sample=index == 2, f_code=((4, 0), (1, 0)))
        q = 2 if index == 2 else 1
        unit = 1 << q
        for n, (mb_x, mb_y) in enumerate(order):
            if n < 3:
                # point at the last macroblocks written by the picture before
                target_x, target_y = order[-1 - n]
                vector = ((16 * (target_x - mb_x)) * unit
                          + case.rng.randrange(-unit, unit),
                          (16 * (target_y - mb_y)) * unit
                          + case.rng.randrange(-unit, unit))
                case.note("reads the last macroblocks of the picture before")
            else:
                vector = case.m4_target(mb_x, mb_y, 0)
            case.macroblock(mb_x, mb_y, 1, tm.MOT_FRAME,
                            [case.m4_vector(0, 0, vector)])
    return case


def mixed_case(name, count, kinds):
    """Small ordinary case of 64x64 pictures of the given kinds."""
    case = Case(name, 64, 64, 3)
    rng = case.rng
    positions = [(x, y) for y in range(4) for x in range(4)]
    done = 0
    picture = 0
    while done < count:
        kind = kinds[picture % len(kinds)]
        picture += 1
        chosen = sorted(rng.sample(positions, min(8, count - done)),
                        key=lambda p: (p[1], p[0]))
        written = 2
        if kind == "m4b":
            case.picture(0, 1, written, mpeg4=1, quarter_sample=1,
                         f_code=((2, 0), (2, 0)))
            for mb_x, mb_y in chosen:
                words = [case.m4_vector(s, 0, m4_fractions(
                    case, case.m4_target(mb_x, mb_y, s, spread=40)))
                    for s in (0, 1)]
                case.macroblock(mb_x, mb_y, 3, tm.MOT_FRAME, words)
        elif kind == "m4p":
            case.picture(1, 1, written, mpeg4=1, rounding_type=1,
                         f_code=((3, 0), (1, 0)))
            for n, (mb_x, mb_y) in enumerate(chosen):
                if n % 3 == 2:
                    words = [case.m4_vector(0, k, case.m4_target(mb_x, mb_y, 0))
                             for k in range(4)]
                    case.macroblock(mb_x, mb_y, 1, tm.MOT_FOUR_VECTOR, words)
                elif n % 5 == 4:
                    case.intra(mb_x, mb_y)
                else:
                    outward = EDGES.get((mb_x, min(mb_y, 2)))
                    words = [case.m4_vector(0, 0, case.m4_target(
                        mb_x, mb_y, 0, outward=outward))]
                    case.macroblock(mb_x, mb_y, 1, tm.MOT_FRAME, words)
        elif kind == "m2":
            case.picture(0, 0, written, top_field_first=0,
                         f_code=((2, 2), (15, 15)))
            mpeg2_picture(case, chosen, [tm.MOT_FRAME, tm.MOT_FIELD,
                                         tm.MOT_DUAL_PRIME, tm.MOT_FIELD],
                          (1,))
        elif kind == "m2field":
            case.picture(0, 1, written, structure=1,
                         f_code=((1, 1), (1, 1)))
            field_positions = sorted(
                rng.sample([(x, y) for y in range(2) for x in range(4)],
                           len(chosen)), key=lambda p: (p[1], p[0]))
            mpeg2_picture(case, field_positions, [tm.MOT_16X8, tm.MOT_FIELD],
                          (3, 2, 1))
        elif kind == "gmc":
            trajectory, _ = gmc_trajectory(case, 2, 3, 4, 64, 64)
            case.picture(1, 1, written, mpeg4=1, gmc_points=2,
                         gmc_accuracy=3, f_code=((2, 0), (1, 0)))
            case.gmc_points(trajectory)
            for mb_x, mb_y in chosen:
                case.macroblock(mb_x, mb_y, 1, tm.MOT_GMC, [])
        done += len(chosen)
    return case


def case_regs():
    case = mixed_case("regs", 8, ["m4p"])
    # an unknown opcode, a vector outside a vector position and a vector
    # word with the wrong index each set STATUS.CMD_ERROR
    case.send(0xF << 60)
    case.send(vector_word(0, 0, (1, 1), (0, 0), pred=(0, 0)))
    case.picture(1, 1, 2, mpeg4=1, f_code=((1, 0), (1, 0)))
    word = case.m4_vector(0, 0, (3, -5))
    case.macroblock(1, 1, 1, tm.MOT_FRAME, [word | (1 << 57)])
    case.macroblock(2, 1, 1, tm.MOT_FRAME, [case.m4_vector(0, 0, (-7, 2))])
    return case


CASE_BUILDERS = {
    "workload": case_workload,
    "mpeg4": case_mpeg4,
    "mpeg2": case_mpeg2,
    "gmc": case_gmc,
    "barrier": case_barrier,
    "stalls": lambda: mixed_case("stalls", 40, ["m4b", "m2field", "gmc",
                                                "m4p", "m2"]),
    "badfabric": lambda: mixed_case("badfabric", 12, ["m4b"]),
    "core_reset_a": lambda: mixed_case("core_reset_a", 24, ["m4b", "m2",
                                                            "m4p"]),
    "core_reset_b": lambda: mixed_case("core_reset_b", 12, ["m4p", "m2"]),
    "apb_reset": lambda: mixed_case("apb_reset", 24, ["m4p", "m4b", "m2"]),
    "async_reset": lambda: mixed_case("async_reset", 12, ["m4b", "m4p"]),
    "short_reset": lambda: mixed_case("short_reset", 10, ["m4p", "m2"]),
    "regs": case_regs,
}


def main():
    names = sys.argv[1:] or list(CASE_BUILDERS)
    for name in names:
        case = CASE_BUILDERS[name]()
        case.write()
        for key in sorted(case.coverage):
            print(f"    {key}: {case.coverage[key]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
