#!/usr/bin/env python3
# ============================================================================
# gen_extra_cases.py  Corner cases for the extra testbench
# ============================================================================
"""Writes the folders under tests/cases/ that tb/tawny_mc_extra_tb.sv plays.
The files are those of model/gen_cases.py, except that fb.hex holds only
the frame store words that some request reads, each run of them after an
``@address`` line, because the 2048-row pictures would need tens of
megabytes otherwise. A case with stalls at fixed transfers also has
hold.hex. After each case the model's window origins or warp positions,
or its holds, are printed, to show that the case reaches its corner.

    python3 model/gen_extra_cases.py [NAME ...]
"""

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gc  # noqa: E402
import tawny_model as tm  # noqa: E402

EXTRA = os.path.join(gc.ROOT, "tests", "cases")


# ----------------------------------------------------------------------------
# Case with a sparse frame store
# ----------------------------------------------------------------------------
class ExtraCase(gc.Case):
    def __init__(self, name, width, height, buffers):
        super().__init__(name, width, height, buffers)
        self.starts = []
        self.holds = []

    def macroblock(self, *args, **kwargs):
        self.starts.append((48 * len(self.starts), len(self.residuals)))
        super().macroblock(*args, **kwargs)

    # ------------------------------------------------------------------
    # holds in the last macroblock added: port 0 holds pix_ready low,
    # port 1 holds res_valid low
    # ------------------------------------------------------------------
    def hold_output(self, word, cycles):
        self.holds.append((0, self.starts[-1][0] + word, cycles))

    def hold_residual(self, cycles):
        first = self.starts[-1][1]
        if first == len(self.residuals):
            raise RuntimeError(f"{self.name}: held macroblock has no residuals")
        self.holds.append((1, first, cycles))

    def write(self):
        if self.core.pending is not None:
            raise RuntimeError(f"{self.name}: macroblock left open")
        core = tm.run_model(self.commands, self.residuals, self.initial.copy(),
                            self.pictures, trace=True)
        if core.residual_pos != len(self.residuals):
            raise RuntimeError(f"{self.name}: residual count mismatch")
        if core.cmd_errors:
            raise RuntimeError(f"{self.name}: {core.cmd_errors} command errors")

        folder = os.path.join(EXTRA, self.name)
        os.makedirs(folder, exist_ok=True)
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
        }
        for file_name, (words, digits) in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                for word in words:
                    handle.write(f"{word:0{digits}x}\n")
        self.write_store(folder, core.requests)
        if self.holds:
            with open(os.path.join(folder, "hold.hex"), "w") as handle:
                for port, index, cycles in sorted(self.holds):
                    handle.write(f"{port:x}{index:07x}{cycles:08x}\n")
        print(f"{self.name:22s} {core.mb_count:3d} macroblocks "
              f"{len(core.requests):5d} requests {len(core.pixels):5d} words")
        return core

    def read_words(self, requests):
        """Frame store word indices that the expected requests read."""
        width = self.width
        buffer_bytes = width * self.height + width * (self.height // 2)
        needed = set()
        for picture, word in requests:
            forward, backward, written = self.pictures[picture]
            if tm.bits(word, 33, 33):
                buffer = written
            else:
                buffer = backward if tm.bits(word, 37, 37) else forward
            plane = tm.bits(word, 36, 36)
            field = tm.bits(word, 35, 35)
            parity = tm.bits(word, 34, 34)
            rows = tm.bits(word, 32, 28)
            first = tm.bits(word, 27, 17)
            column = 8 * tm.bits(word, 16, 8)
            last = min(column + 32, width) - 1
            base = buffer * buffer_bytes
            if plane:
                base += width * self.height
            for k in range(rows):
                row = first + k
                if field:
                    row = 2 * row + parity
                start = base + row * width
                needed.update(range((start + column) >> 3,
                                    ((start + last) >> 3) + 1))
        return sorted(needed)

    def write_store(self, folder, requests):
        words = tm.store_words(self.initial)
        previous = None
        with open(os.path.join(folder, "fb.hex"), "w") as handle:
            for index in self.read_words(requests):
                if previous is None or index != previous + 1:
                    handle.write(f"@{index:x}\n")
                handle.write(f"{words[index]:016x}\n")
                previous = index


def p_vop(case, forward, written, **fields):
    case.picture(forward, forward, written, mpeg4=1, **fields)


def gmc_picture(case, forward, written, points, accuracy, rounding_type=0):
    p_vop(case, forward, written, gmc_points=len(points),
          gmc_accuracy=accuracy, rounding_type=rounding_type,
          f_code=((1, 0), (1, 0)))
    case.gmc_points(points)


# ----------------------------------------------------------------------------
# Evidence printers
# ----------------------------------------------------------------------------
def show_windows(core, plane):
    for _, word, window in core.win_trace:
        if window.plane != plane:
            continue
        clamped = tm.clamp(window.wx, 0, window.plane_width - 1)
        cr_byte = 2 * tm.clamp(window.wx + window.ww - 1, 0,
                               window.plane_width - 1) + 1
        print(f"    dir {window.s} plane {plane} role {window.k} "
              f"wx {window.wx:5d} wy {window.wy:5d} size {window.ww}x"
              f"{window.wh} plane {window.plane_width}x{window.plane_height} "
              f"clamped x {clamped} x_word {tm.bits(word, 16, 8)} "
              f"rows {tm.bits(word, 32, 28)}"
              + (f" last Cr byte {cr_byte}" if plane else "")
              + f" frac {window.fraction}")


def show_warp(case):
    seen = set()
    shown = None
    warp_pictures = []
    for index, word in enumerate(case.commands):
        if word >> 60 == tm.OP_PICTURE:
            warp_pictures.append(tm.Picture(word, len(warp_pictures)))
        elif word >> 60 == tm.OP_GMC_POINT:
            pic = warp_pictures[-1]
            pic.points[tm.bits(word, 59, 58)] = (tm.sbits(word, 31, 16),
                                                 tm.sbits(word, 15, 0))
        elif word >> 60 == tm.OP_MB and tm.bits(word, 41, 39) == tm.MOT_GMC:
            pic = warp_pictures[-1]
            key = (pic.index, tm.bits(word, 59, 52), tm.bits(word, 51, 44))
            if key in seen:
                continue
            seen.add(key)
            warp = tm.Warp(pic.width, pic.height, pic.points, pic.gmc_points,
                           pic.gmc_accuracy)
            if key[0] != shown:
                print(f"    picture {pic.index} {pic.width}x{pic.height} "
                      f"points {pic.points[:pic.gmc_points]} accuracy "
                      f"{pic.gmc_accuracy}: O0 {warp.o0} O1 {warp.o1} D "
                      f"{warp.d} sh {warp.sh} segments {warp.segment}")
                shown = key[0]
            mb_x, mb_y = key[1], key[2]
            widest = 0
            for plane, i, j in ((0, 16 * mb_x, 16 * mb_y),
                                (0, 16 * mb_x + 15, 16 * mb_y + 15),
                                (1, 8 * mb_x + 7, 8 * mb_y + 7)):
                x, y = warp.position(plane, i, j)
                width = pic.width if plane == 0 else pic.width // 2
                height = pic.height if plane == 0 else pic.height // 2
                sat = tm.saturate(warp.split((x, y)), width, height)
                print(f"    MB ({mb_x},{mb_y}) plane {plane} sample ({i},{j})"
                      f" X {x} Y {y} -> x {sat[0]} y {sat[2]}"
                      f" (plane {width}x{height})")
                origin = warp.o0 if plane == 0 else warp.o1
                scale = 1 if plane == 0 or warp.count == 1 else 4
                for t in range(2):
                    total = origin[t] + scale * (warp.d[t][0] * i
                                                 + warp.d[t][1] * j)
                    widest = max(widest, total.bit_length())
            print(f"    MB ({mb_x},{mb_y}) widest position before the shift"
                  f" {widest} bits plus sign")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_cr_right_edge():
    case = ExtraCase("cr_right_edge", 64, 48, 2)
    p_vop(case, 0, 1, f_code=((4, 0), (1, 0)))
    for mb_x, mb_y, vector in ((0, 0, (254, 0)), (1, 0, (4, 2)),
                               (3, 2, (200, -3))):
        case.macroblock(mb_x, mb_y, 1, tm.MOT_FRAME,
                        [case.m4_vector(0, 0, vector)], cbp=0)
    core = case.write()
    show_windows(core, 1)
    return core


def case_gmc_out_of_picture():
    case = ExtraCase("gmc_out_of_picture", 16, 2048, 2)
    gmc_picture(case, 0, 1, [(-16384, 16383)] * 3, 0)
    case.macroblock(0, 109, 1, tm.MOT_GMC, [])
    case.macroblock(29, 109, 1, tm.MOT_GMC, [])
    core = case.write()
    show_warp(case)
    return core


def case_gmc_widest():
    # Column 64 holds the last two luma columns of 1026. Its bottom row
    # (64, 127) is not used because the model's frame store write of that
    # macroblock runs past the end of the chroma plane.
    case = ExtraCase("gmc_widest", 1026, 2048, 2)
    extremes = [((-32768, -32768), (-32768, -32768)),
                ((32767, 32767), (32767, 32767)),
                ((-32768, 32767), (32767, -32768)),
                ((-16384, 16383), (16383, -16384))]
    for n, points in enumerate(extremes):
        gmc_picture(case, 0, 1, list(points), 3 if n < 3 else 0,
                    rounding_type=n & 1)
        case.macroblock(63, 127, 1, tm.MOT_GMC, [])
        case.macroblock(64, 126, 1, tm.MOT_GMC, [])
    core = case.write()
    show_warp(case)
    return core


def case_gmc_widest_narrow():
    case = ExtraCase("gmc_widest_narrow", 16, 2048, 2)
    gmc_picture(case, 0, 1, [(-32768, 32767), (32767, -32768),
                             (-32768, -32768)], 3)
    case.macroblock(0, 127, 1, tm.MOT_GMC, [])
    case.macroblock(0, 0, 1, tm.MOT_GMC, [])
    gmc_picture(case, 0, 1, [(32767, 32767), (-32768, 32767),
                             (32767, -32768)], 3, rounding_type=1)
    case.macroblock(0, 127, 1, tm.MOT_GMC, [])
    core = case.write()
    show_warp(case)
    return core


def case_gmc_widest_2048():
    case = ExtraCase("gmc_widest_2048", 2048, 2048, 2)
    gmc_picture(case, 0, 1, [(-32768, 32767), (-32768, -32768)], 3)
    case.macroblock(127, 127, 1, tm.MOT_GMC, [])
    gmc_picture(case, 0, 1, [(-32768, -32768), (-32768, 32767)], 0,
                rounding_type=1)
    case.macroblock(127, 127, 1, tm.MOT_GMC, [])
    case.macroblock(0, 0, 1, tm.MOT_GMC, [])
    core = case.write()
    show_warp(case)
    return core


def qpel_vector(origin, mb_origin, fraction):
    """Quarter-pel component that puts a window origin at origin."""
    return 4 * (origin - mb_origin) + fraction


def case_qpel_mirror_edges():
    case = ExtraCase("qpel_mirror_edges", 64, 48, 3)
    width, height = 64, 48

    # window origins at and across each picture edge: the mirrored columns
    # -3..-1 and N+1..N+3 then fall on clamped samples
    def origins(edge, n):
        if edge == "left":
            return [(0, None), (-1, None), (-3, None), (-n - 6, None)]
        if edge == "right":
            return [(width - 1 - n, None), (width - n, None),
                    (width - n + 2, None), (width + 5, None)]
        if edge == "top":
            return [(None, 0), (None, -1), (None, -3), (None, -n - 6)]
        return [(None, height - 1 - n), (None, height - n),
                (None, height - n + 2), (None, height + 5)]

    plan = [("left", (0, 1)), ("right", (3, 1)), ("top", (1, 0)),
            ("bottom", (2, 2)), ("left", (0, 0)), ("right", (3, 2)),
            ("top", (2, 0)), ("bottom", (1, 2))]
    fractions = [(1, 3), (3, 1), (2, 2), (3, 3), (1, 1), (2, 1), (1, 2),
                 (3, 2)]
    for rc in (0, 1):
        case.picture(0, 1, 2, mpeg4=1, rounding_type=rc, quarter_sample=1,
                     f_code=((3, 0), (3, 0)))
        for n, (edge, (mb_x, mb_y)) in enumerate(plan):
            four = (n + rc) % 2 == 1
            size = 8 if four else 16
            choices = origins(edge, size)
            words = []
            for s in (0, 1):
                count = 4 if four else 1
                for k in range(count):
                    ox, oy = choices[(n + 2 * s + k) % 4]
                    fx, fy = fractions[(n + 3 * s + k + rc) % 8]
                    base_x = 16 * mb_x + (8 * (k & 1) if four else 0)
                    base_y = 16 * mb_y + (8 * (k >> 1) if four else 0)
                    vx = qpel_vector(ox if ox is not None else base_x + 2,
                                     base_x, fx)
                    vy = qpel_vector(oy if oy is not None else base_y - 1,
                                     base_y, fy)
                    if four:
                        words.append(gc.whole_word(s, k, (vx, vy)))
                    else:
                        words.append(case.m4_vector(s, 0, (vx, vy)))
            motion = tm.MOT_FOUR_VECTOR if four else tm.MOT_FRAME
            case.macroblock(mb_x, mb_y, 3, motion, words)

        # one direction alone, both ways
        case.macroblock(3, 0, 1, tm.MOT_FRAME, [case.m4_vector(
            0, 0, (qpel_vector(width - 16, 48, 3), qpel_vector(-2, 0, 1)))])
        case.macroblock(0, 2, 2, tm.MOT_FRAME, [case.m4_vector(
            1, 0, (qpel_vector(-2, 0, 2), qpel_vector(height - 16, 32, 3)))])
    core = case.write()
    show_windows(core, 0)
    return core


def case_gmc_first_after_reset():
    case = ExtraCase("gmc_first_after_reset", 64, 48, 2)
    trajectory, _ = gc.gmc_trajectory(case, 3, 2, 4, 64, 48)
    gmc_picture(case, 0, 1, trajectory, 2)
    for mb_x, mb_y in ((0, 0), (3, 0), (1, 2)):
        case.macroblock(mb_x, mb_y, 1, tm.MOT_GMC, [])
    trajectory, _ = gc.gmc_trajectory(case, 2, 1, 2, 64, 48)
    gmc_picture(case, 0, 1, trajectory, 1, rounding_type=1)
    for mb_x, mb_y in ((2, 1), (3, 2)):
        case.macroblock(mb_x, mb_y, 1, tm.MOT_GMC, [])
    core = case.write()
    show_warp(case)
    return core


def m2_macroblock(case, mb_x, mb_y, motion, direction, cbp=None):
    carried = [s for s in (0, 1) if direction >> s & 1]
    words = case.m2_vectors(mb_x, mb_y, motion, carried, pmv_reset=1)
    case.macroblock(mb_x, mb_y, direction, motion, words, cbp=cbp,
                    pmv_reset=1)


def m4_macroblock(case, mb_x, mb_y, motion, direction, cbp=None):
    words = []
    for s in (0, 1):
        if not direction >> s & 1:
            continue
        if motion == tm.MOT_FOUR_VECTOR:
            for k in range(4):
                target = gc.m4_fractions(case, case.m4_target(mb_x, mb_y, s,
                                                              spread=24))
                words.append(gc.whole_word(s, k, target))
        else:
            target = gc.m4_fractions(case, case.m4_target(mb_x, mb_y, s,
                                                          spread=24))
            words.append(case.m4_vector(s, 0, target))
    case.macroblock(mb_x, mb_y, direction, motion, words, cbp=cbp)


def show_holds(case):
    kinds = []
    for word in case.commands:
        if word >> 60 == tm.OP_MB:
            kinds.append(f"{tm.MOTION_NAMES[tm.bits(word, 41, 39)]} "
                         f"direction {tm.bits(word, 43, 42)} "
                         f"cbp {tm.bits(word, 38, 33):02x}")
    for port, index, cycles in case.holds:
        if port == 0:
            mb = index // 48
            print(f"    pix_ready low {cycles:5d} cycles at word {index:4d}"
                  f" (macroblock {mb} word {index % 48}: {kinds[mb]})")
        else:
            mb = max(n for n, (_, first) in enumerate(case.starts)
                     if first <= index)
            print(f"    res_valid low {cycles:5d} cycles at residual word "
                  f"{index:4d} (macroblock {mb}: {kinds[mb]})")


# ----------------------------------------------------------------------------
# Averaged predictions under back-pressure
# ----------------------------------------------------------------------------
# Each hold stops the output or the residuals long enough for the output
# queue to fill behind the held word with rows of two predictions.
def case_avg_backpressure():
    case = ExtraCase("avg_backpressure", 64, 64, 4)
    frame, field, m16x8 = tm.MOT_FRAME, tm.MOT_FIELD, tm.MOT_16X8
    dual, four = tm.MOT_DUAL_PRIME, tm.MOT_FOUR_VECTOR

    # MPEG-2 frame B picture
    case.picture(0, 1, 3, top_field_first=1, f_code=((1, 1), (1, 1)))
    m2_macroblock(case, 1, 1, frame, 3, cbp=0)
    case.hold_output(0, 3000)
    m2_macroblock(case, 2, 1, field, 3, cbp=0x3F)
    case.hold_output(17, 60)
    m2_macroblock(case, 0, 2, frame, 1)
    case.hold_output(38, 100)
    m2_macroblock(case, 1, 2, frame, 3)
    m2_macroblock(case, 2, 2, field, 2)
    case.hold_output(38, 100)
    m2_macroblock(case, 3, 2, field, 3, cbp=0x12)
    case.hold_residual(1200)

    # MPEG-2 frame P picture with dual prime, bottom field first
    case.picture(2, 2, 3, top_field_first=0, f_code=((1, 1), (15, 15)))
    m2_macroblock(case, 1, 0, dual, 1, cbp=0x01)
    case.hold_output(9, 80)
    m2_macroblock(case, 2, 1, dual, 1, cbp=0x3F)
    case.hold_residual(1500)
    m2_macroblock(case, 1, 2, frame, 1, cbp=0)
    case.hold_output(38, 100)
    m2_macroblock(case, 2, 2, dual, 1, cbp=0x20)

    # MPEG-2 top field B picture
    case.picture(0, 1, 3, structure=1, f_code=((1, 1), (1, 1)))
    m2_macroblock(case, 1, 0, field, 3, cbp=0x3F)
    case.hold_output(30, 500)
    m2_macroblock(case, 2, 0, m16x8, 3, cbp=0x21)
    case.hold_residual(1600)
    m2_macroblock(case, 1, 1, field, 1, cbp=0x08)
    case.hold_output(38, 100)
    m2_macroblock(case, 2, 1, m16x8, 3)

    # MPEG-2 bottom field P picture with dual prime
    case.picture(2, 2, 3, structure=2, f_code=((1, 1), (15, 15)))
    m2_macroblock(case, 1, 0, dual, 1, cbp=0x04)
    case.hold_output(2, 250)
    m2_macroblock(case, 2, 0, dual, 1, cbp=0x3F)
    case.hold_residual(1200)
    m2_macroblock(case, 1, 1, field, 1, cbp=0)
    case.hold_output(38, 100)
    m2_macroblock(case, 2, 1, dual, 1)

    # MPEG-4 B-VOP at quarter-pel, 1MV and direct four vectors
    case.picture(0, 1, 3, mpeg4=1, quarter_sample=1, f_code=((2, 0), (2, 0)))
    m4_macroblock(case, 1, 1, frame, 3, cbp=0x3F)
    case.hold_output(20, 120)
    m4_macroblock(case, 2, 1, four, 3, cbp=0x10)
    case.hold_residual(900)
    m4_macroblock(case, 1, 2, frame, 2, cbp=0x02)
    case.hold_output(38, 100)
    m4_macroblock(case, 2, 2, four, 3)
    m4_macroblock(case, 3, 2, frame, 3)

    core = case.write()
    show_holds(case)
    return core


# ----------------------------------------------------------------------------
# STATUS events at the ports
# ----------------------------------------------------------------------------
# The testbench adds the illegal words itself: 65,600 after the PICTURE and
# one before the second macroblock. The model ignores them, which is checked
# here by playing them through it as well.
ILLEGAL_RUN = 65600


def illegal_words(rng, count):
    return [(rng.randint(6, 15) << 60) | rng.getrandbits(60)
            for _ in range(count)]


def case_status_events():
    case = ExtraCase("status_events", 64, 64, 3)
    case.picture(0, 1, 2, top_field_first=1, f_code=((1, 1), (1, 1)))
    m2_macroblock(case, 1, 1, tm.MOT_FRAME, 1)
    m2_macroblock(case, 2, 2, tm.MOT_FIELD, 3)
    core = case.write()

    second = [n for n, word in enumerate(case.commands)
              if word >> 60 == tm.OP_MB][1]
    commands = (case.commands[:1] + illegal_words(case.rng, ILLEGAL_RUN)
                + case.commands[1:second] + illegal_words(case.rng, 1)
                + case.commands[second:])
    check = tm.run_model(commands, case.residuals, case.initial.copy(),
                         case.pictures)
    if (check.cmd_errors != ILLEGAL_RUN + 1 or check.pixels != core.pixels
            or check.requests != core.requests):
        raise RuntimeError("status_events: illegal words changed the model")
    print(f"    {check.cmd_errors} illegal words leave "
          f"{len(check.pixels)} words and {len(check.requests)} requests "
          f"unchanged")
    return core


CASE_BUILDERS = {
    "cr_right_edge": case_cr_right_edge,
    "gmc_out_of_picture": case_gmc_out_of_picture,
    "gmc_widest": case_gmc_widest,
    "gmc_widest_narrow": case_gmc_widest_narrow,
    "gmc_widest_2048": case_gmc_widest_2048,
    "qpel_mirror_edges": case_qpel_mirror_edges,
    "gmc_first_after_reset": case_gmc_first_after_reset,
    "avg_backpressure": case_avg_backpressure,
    "status_events": case_status_events,
}


def main():
    for name in sys.argv[1:] or list(CASE_BUILDERS):
        CASE_BUILDERS[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main())
