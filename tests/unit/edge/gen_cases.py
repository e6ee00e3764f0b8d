#!/usr/bin/env python3
"""Write the edge unit cases: store images, in-flight blocks and expected edges.

Each case is one block to prepare, the contents of the neighbour stores behind the gather
ports before the block starts, and optionally one earlier block still in flight whose beats
reach the unit on the reconstruction bus while the block is prepared. The expected raw edge,
processed bank, DC value, prediction parameters, spares and edge beats come from the
reference model on the final frame. Every corner spare, in the store images and in the values
that the neighbour store hands on with the beats, holds the reconstructed sample of the frame or
nothing valid.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..",
                                "model"))
import ipr_model as model  # noqa: E402

RECORD = 1008
DEP_NONE = 0
DEP_HIT = 1
DEP_NOISE = 2

# record layout, word offsets
R_DESC = 0
R_DEP = 16
R_LINE = 32
R_SPARE = 176
R_LEFT = 212
R_ROW_SPARE = 340
R_RAW = 341
R_BANK = 598
R_DC = 858
R_PP = 859
R_EO = 871
R_FLAGS = 1000
R_DEP_LEFT = 1001

# the last beat of the block above carries another line corner after a line event that the unit
# has seen
FLAG_DECOY = 1

CARE = 1 << 16

SIZES = [(4, 4), (8, 8), (16, 16), (32, 32), (64, 64), (4, 8), (8, 4), (8, 16), (16, 8),
         (16, 32), (32, 16), (32, 64), (64, 32), (4, 16), (16, 4), (8, 32), (32, 8),
         (16, 64), (64, 16)]

PK_DC = 0
PK_DIR = 1
PK_SMOOTH = 2
PK_PAETH = 3


class Picture:
    """Sample values of one plane by a pattern, and stale store values."""

    def __init__(self, rng, bitdepth):
        self.rng = rng
        self.top = (1 << bitdepth) - 1
        self.kind = rng.choice(["random", "random", "flat", "steps", "ramp", "extreme"])
        self.level = rng.randint(0, self.top)
        self.cache = {}

    def value(self, row, col):
        key = (row, col)
        if key not in self.cache:
            rng = self.rng
            if self.kind == "random":
                v = rng.randint(0, self.top)
            elif self.kind == "flat":
                v = self.level
            elif self.kind == "steps":
                v = self.level if rng.random() < 0.85 else rng.randint(0, self.top)
            elif self.kind == "ramp":
                v = (self.level + 3 * row + 5 * col) % (self.top + 1)
            else:
                v = rng.choice([0, self.top])
            self.cache[key] = v
        return self.cache[key]


def plane_limit(limit, plane):
    return limit if plane == 0 else ((limit + 1) >> 1) - 1


class Case:
    def __init__(self):
        self.words = [0] * RECORD
        self.dep_samples = []


def build(rng, index, special=None, offset=None, dep_size=None):
    bitdepth = rng.choice([8, 10])
    plane = rng.choice([0, 0, 1, 2])
    w, h = rng.choice(SIZES if plane == 0 else [s for s in SIZES if max(s) <= 32])
    mode = rng.choice(list(range(16)))
    if mode == model.MODE_CFL and plane == 0:
        mode = model.MODE_DC
    if mode == model.MODE_FILTER_INTRA and (w > 32 or h > 32):
        mode = model.MODE_PAETH
    angle = rng.randint(-3, 3) if model.is_directional(mode) else 0
    filt_en = int(rng.random() < 0.8)
    filt_type = rng.randint(0, 1)
    have_a = int(rng.random() < 0.8)
    have_l = int(rng.random() < 0.8)
    have_ar = int(have_a and rng.random() < 0.6)
    have_bl = int(have_l and rng.random() < 0.5)

    # position, aligned to the block and far enough from the tile origin for its neighbours
    x = w * rng.randint(1 if have_l else 0, max(1, 1024 // w) - 1)
    y = h * rng.randint(1 if have_a else 0, max(1, 256 // h) - 1)
    # below-left never reaches past the superblock, whose rows the left column flops hold
    rows = 128 if plane == 0 else 64
    if y % rows + 2 * h > rows:
        have_bl = 0
    max_x = 4095
    max_y = 4095
    if rng.random() < 0.3:
        px = x + rng.randint(0, 2 * w - 1)
        max_x = (px + 1) * 2 - 1 if plane else px
        if plane and rng.random() < 0.5:
            max_x = min(4095, max_x + 1)
    if rng.random() < 0.3:
        py = y + rng.randint(0, 2 * h - 1)
        max_y = (py + 1) * 2 - 1 if plane else py
        if plane and rng.random() < 0.5:
            max_y = min(4095, max_y + 1)
    max_x = min(max_x, 4095)
    max_y = min(max_y, 4095)

    if special == "review":
        bitdepth, plane, w, h, mode, angle = 10, 0, 8, 8, model.MODE_D135, 0
        filt_en, filt_type, have_a, have_l, have_ar, have_bl = 1, 0, 1, 1, 0, 0
        x, y, max_x, max_y = 24, 16, 4095, 4095
    if special in ("stale left", "stale above", "late above", "left without above",
                   "late above inside", "left taller"):
        bitdepth, plane, w, h, mode, angle = 10, 0, 8, 8, model.MODE_D135, 0
        filt_en, filt_type, have_a, have_l, have_ar, have_bl = 1, 0, 1, 1, 0, 0
        x, y, max_x, max_y = 32, 32, 4095, 4095
        if special == "late above inside":
            x = 104
        if special == "left taller":
            y = 40

    pic = Picture(rng, bitdepth)
    stale = Picture(rng, bitdepth)
    mx = plane_limit(max_x, plane)
    my = plane_limit(max_y, plane)

    # block in flight: above, left, their corner neighbours, or another plane
    dep = None
    dep_kind = DEP_NONE
    dep_have_a = int(rng.random() < 0.8)
    if special == "review":
        dep = (plane, x - 8, y, 8, 8)
        dep_kind = DEP_HIT
        dep_have_a = 1
        column = [512, 512, 512, 512, 512, 768, 512, 512]
        for r in range(8):
            for c in range(8):
                pic.cache[(y + r, x - 8 + c)] = column[r] if c == 7 else 512
        for c in range(-1, 16):
            pic.cache[(y - 1, x + c)] = 512
        pic.cache[(y - 1, x - 1)] = 512
    elif special == "stale left":
        dep = (plane, x - 4, y, 4, 8)
        dep_kind = DEP_HIT
        dep_have_a = 1
    elif special == "left without above":
        dep = (plane, x - 8, y, 8, 8)
        dep_kind = DEP_HIT
        dep_have_a = 0
    elif special == "left taller":
        dw, dh = dep_size
        dep = (plane, x - dw, (y // dh) * dh, dw, dh)
        dep_kind = DEP_HIT
    elif special == "late above inside":
        dw, dh = dep_size
        dep = (plane, (x // dw) * dw, y - dh, dw, dh)
        dep_kind = DEP_HIT
    elif special == "stale above":
        dep = (plane, x, y - 4, 4, 4)
        dep_kind = DEP_HIT
    elif special == "late above":
        dw, dh = dep_size
        dep = (plane, x, y - dh, dw, dh)
        dep_kind = DEP_HIT
    elif rng.random() < 0.65:
        choice = rng.choice(["above", "above", "left", "left", "noise"])
        dw = rng.choice([4, 8, 16, 32])
        dh = rng.choice([4, 8, 16, 32])
        # an earlier block's right column would alias left rows that the block reads
        span = 2 * h if have_bl else h
        aliased = have_l and any((row % rows) in {(y + j) % rows for j in range(span)}
                                 for row in range(y - dh, y))
        if choice == "above" and y >= dh and y % dh == 0 and not aliased:
            lo = (x // dw) * dw
            dx = lo + dw * rng.randint(0, max(0, (x + 2 * w - lo) // dw - 1))
            dep = (plane, dx, y - dh, dw, dh)
        elif choice == "left" and x >= dw and x % dw == 0:
            lo = (y // dh) * dh
            dy = lo + dh * rng.randint(0, max(0, (y + 2 * h - lo) // dh - 1))
            dep = (plane, x - dw, dy, dw, dh)
        elif choice == "noise":
            dep = ((plane + 1) % 3, x - dw if x >= dw else x, y, dw, dh)
            dep_kind = DEP_NOISE
        if dep is not None and dep_kind == DEP_NONE:
            dep_kind = DEP_HIT

    def in_dep(row, col):
        if dep is None or dep_kind != DEP_HIT:
            return False
        _, dx, dy, dw, dh = dep
        return dx <= col < dx + dw and dy <= row < dy + dh

    def sample(row, col):
        return pic.value(row, col)

    class Frame(dict):
        def __missing__(self, key):
            return sample(*key)

    frame = Frame()
    above, left = model.prepare_edges(frame, x, y, w, h, have_a, have_l, have_ar, have_bl,
                                      mx, my, bitdepth)

    case = Case()
    words = case.words
    angle_bits = angle & 7
    desc = [plane, x, y, model.log2(w) - 2, model.log2(h) - 2, mode, angle_bits, filt_en,
            filt_type, have_a, have_l, have_ar, have_bl, 1 if bitdepth == 10 else 0,
            max_x, max_y]
    words[R_DESC:R_DESC + 16] = desc

    # Corner of a block with both edges. The row spare of row y and the line spare of column x hold
    # it or nothing valid, in the store or in a spare event of the block in flight, which wins over
    # the store. A stale spare with the right tag, left by an earlier tile, stands only where an
    # event will replace it, and the row spare wins where it is valid.
    corner = above[-1]
    line_event = False
    row_event = False
    row_event_valid = False
    if have_a and have_l and dep is not None and dep_kind == DEP_HIT:
        _, dx, dy, dw, dh = dep
        line_event = dy + dh == y and dx <= x < dx + dw
        row_event = dx + dw == x and dy <= y < dy + dh
        row_event_valid = row_event and (dep_have_a or dy < y)
    row_image = rng.choice(["ok", "none"] + (["stale"] if row_event else []))
    line_image = rng.choice(["ok", "none"] + (["stale"] if line_event else []))
    if special in ("stale left", "left without above", "left taller"):
        row_image = "stale"
    if special in ("stale above", "late above", "late above inside"):
        row_image = "none"
        line_image = "stale"
    if special == "left taller":
        line_image = "none"
    if special == "left without above":
        line_image = "ok"
    row_valid = row_event_valid if row_event else row_image == "ok"
    if not row_valid and not line_event:
        line_image = "ok"
    stale_corner = (corner + 300) % 1024

    # line store image: pairs from x >> 4, with the stale value where the block in flight writes
    q0 = x >> 4
    for i in range(144):
        col = 16 * q0 + i
        value = stale.value(y - 1, col) if in_dep(y - 1, col) else sample(y - 1, col)
        words[R_LINE + i] = value
    for k in range(36):
        col = 16 * q0 + 4 * k
        if have_a and have_l and col == x and line_image == "ok":
            spare = (1 << 22) | (y << 10) | corner
        elif have_a and have_l and col == x and line_image == "stale":
            spare = (1 << 22) | (y << 10) | stale_corner
        else:
            # a valid spare of another row, or an invalid one
            tag = (y + 4 * rng.randint(1, 8)) & 0xFFF
            spare = ((1 << 22) if rng.random() < 0.5 else 0) | (tag << 10) | rng.randint(0, 1023)
        words[R_SPARE + k] = spare

    # left column image
    rows = 128 if plane == 0 else 64
    for r in range(128):
        words[R_LEFT + r] = stale.value(r, x - 1)
    for j in range(min(2 * h, rows)):
        row = y + j
        value = stale.value(row, x - 1) if in_dep(row, x - 1) else sample(row, x - 1)
        words[R_LEFT + (row % rows)] = value
    # row corner store entry of the block's row group; a left neighbour without have_a leaves an
    # invalid entry with the right tag
    if have_a and have_l and row_image == "ok":
        words[R_ROW_SPARE] = (1 << 22) | (x << 10) | corner
    elif have_a and have_l and row_image == "stale":
        words[R_ROW_SPARE] = (1 << 22) | (x << 10) | stale_corner
    elif rng.random() < 0.5:
        words[R_ROW_SPARE] = (x << 10) | rng.randint(0, 1023)
    else:
        tag = (x + 4 * rng.randint(1, 8)) & 0xFFF
        words[R_ROW_SPARE] = ((1 << 22) if rng.random() < 0.5 else 0) | (tag << 10) | rng.randint(0, 1023)

    # Block in flight. Its raw AboveRow[w - 1] is the reconstructed sample where it has have_a and
    # a substitute otherwise, never equal to that sample. The left column holds the sample left of
    # its bottom row.
    if dep is not None:
        dplane, dx, dy, dw, dh = dep
        if dep_kind == DEP_HIT:
            spare_above = sample(dy - 1, dx + dw - 1)
            if not dep_have_a:
                spare_above = (spare_above + rng.randint(1, 1023)) % 1024
            words[R_DEP_LEFT] = sample(dy + dh - 1, dx - 1)
        else:
            spare_above = rng.randint(0, 1023)
            words[R_DEP_LEFT] = rng.randint(0, 1023)
        words[R_DEP:R_DEP + 16] = [dep_kind, dplane, dx, dy, model.log2(dw) - 2,
                                   model.log2(dh) - 2, 0, spare_above, dep_have_a, 0,
                                   1 if dep_kind == DEP_HIT else 0, rng.randint(0, 1 << 30),
                                   rng.randint(0, 4), rng.randint(0, 12), rng.randint(0, 3), 0]
        delay = rng.randint(-6, 10)
        if special == "review":
            delay = 3
        elif offset is not None:
            delay = offset
        words[R_DEP + 6] = delay & 0xFFFFFFFF
        if special in ("late above", "late above inside", "left taller"):
            # pr_valid comes late, so that the beats of the block in flight can pass before decode
            words[R_DEP + 14] = dw * dh // 4
            words[R_FLAGS] = FLAG_DECOY if special != "left taller" else 0
        for r in range(dh):
            for c in range(dw):
                if dep_kind == DEP_HIT:
                    case.dep_samples.append(sample(dy + r, dx + c))
                else:
                    case.dep_samples.append(rng.randint(0, (1 << bitdepth) - 1))
    else:
        words[R_DEP:R_DEP + 16] = [0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, rng.randint(0, 1 << 30),
                                   rng.randint(0, 4), rng.randint(0, 12), rng.randint(0, 3), 0]

    # whether the last beat of the block in flight reaches the edge that the mode reads
    if dep is not None and dep_kind == DEP_HIT:
        _, dx, dy, dw, dh = dep
        last = {(dy + dh - 1, dx + dw - 4 + k) for k in range(4)}
        sources = set()
        p_angle = model.prediction_angle(mode, angle) if model.is_directional(mode) else 0
        reads_a = not (model.is_directional(mode) and p_angle >= 180)
        reads_l = not (model.is_directional(mode) and p_angle <= 90)
        if have_a and reads_a:
            limit = min(mx, x + (2 * w if have_ar else w) - 1)
            sources |= {(y - 1, min(limit, x + i)) for i in range(w + h)}
        if have_l and reads_l:
            limit = min(my, y + (2 * h if have_bl else h) - 1)
            sources |= {(min(limit, y + j), x - 1) for j in range(w + h)}
        last_event = have_a and have_l and dx + dw - 4 == x and dy + dh == y
        words[RECORD - 1] = int(bool(last & sources) or last_event)

    # expected raw edge
    words[R_RAW] = above[-1]
    for i in range(128):
        words[R_RAW + 1 + i] = above[i] if i < w + h else 0
        words[R_RAW + 129 + i] = left[i] if i < w + h else 0

    # expected bank
    bank = [0] * 260
    care = [False] * 260
    lane_mode = mode <= model.MODE_PAETH
    if model.is_directional(mode):
        result = model.process_edges(above, left, x, y, w, h, mode, angle, have_a, have_l,
                                     filt_en, filt_type, mx, my, bitdepth)
        pabove, pleft = result.above, result.left
        up_a, up_l = result.upsample_above, result.upsample_left
        count_a = w + (h if result.p_angle < 90 else 0)
        count_l = h + (w if result.p_angle > 180 else 0)
        top_a = 2 * count_a - 2 if up_a else w + h - 1
        top_l = 2 * count_l - 2 if up_l else w + h - 1
        low_a = -2 if up_a else -1
        low_l = -2 if up_l else -1
        # zones 1 and 0 read only the above row, zones 3 and 4 only the left column
        if result.p_angle < 180:
            for i in range(low_a, top_a + 1):
                bank[i + 2] = pabove[i]
                care[i + 2] = True
        if result.p_angle > 90:
            for i in range(low_l, top_l + 1):
                bank[130 + i + 2] = pleft[i]
                care[130 + i + 2] = True
    elif lane_mode and mode != model.MODE_DC:
        up_a = up_l = 0
        for i in range(-1, w + h):
            bank[i + 2] = above[i]
            care[i + 2] = True
            bank[132 + i] = left[i]
            care[132 + i] = True
    else:
        up_a = up_l = 0
    for p in range(260):
        words[R_BANK + p] = bank[p] | (CARE if care[p] else 0)

    # DC and prediction parameters
    if mode in (model.MODE_DC, model.MODE_CFL):
        words[R_DC] = model.dc_value(above, left, w, h, have_a, have_l, bitdepth) | CARE
    if model.is_directional(mode):
        p_angle = model.prediction_angle(mode, angle)
        kind = PK_DIR
        if p_angle == 90:
            zone = 0
        elif p_angle < 90:
            zone = 1
        elif p_angle < 180:
            zone = 2
        elif p_angle > 180:
            zone = 3
        else:
            zone = 4
        dxv = result.dx or 0
        dyv = result.dy or 0
        max_base = ((w + h - 1) << up_a) | CARE
    elif mode in (model.MODE_SMOOTH, model.MODE_SMOOTH_V, model.MODE_SMOOTH_H):
        kind, zone, dxv, dyv, max_base = PK_SMOOTH, mode - model.MODE_SMOOTH, 0, 0, 0
    elif mode == model.MODE_PAETH:
        kind, zone, dxv, dyv, max_base = PK_PAETH, 0, 0, 0, 0
    else:
        kind, zone, dxv, dyv, max_base = PK_DC, 0, 0, 0, 0
    words[R_PP:R_PP + 11] = [kind, zone, dxv, dyv, up_a, up_l, max_base, above[w - 1],
                             left[h - 1], above[-1], above[w - 1]]

    # filter-intra edge beats
    if mode == model.MODE_FILTER_INTRA:
        stream = [above[-1]] + [above[i] for i in range(w)] + [left[i] for i in range(h)]
        beats = (len(stream) + 7) // 8
        stream += [0] * (8 * beats - len(stream))
        words[R_DEP + 15] = beats
        for k, v in enumerate(stream):
            words[R_EO + k] = v
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    cases = [build(rng, 0, "review")]
    while len(cases) < args.count:
        cases.append(build(rng, len(cases)))
    # spare events of a left or above neighbour in each cycle around the store reads
    for offset in range(-2, 7):
        for special in ("stale left", "stale above", "left without above"):
            cases.append(build(rng, len(cases), special, offset))
    # the bottom row of a wider block above, starting in the column or left of it, and the right
    # column of a taller block on the left, from wholly before the block is decoded to wholly after
    for special, sizes in (("late above", ((8, 4), (16, 4), (32, 4), (64, 4))),
                           ("late above inside", ((16, 4), (32, 8), (64, 16))),
                           ("left taller", ((8, 16), (8, 32), (16, 64)))):
        for size in sizes:
            beats = size[0] * size[1] // 4
            first, step = -beats, max(1, beats // 16)
            # the beats of the bottom row between column x and the last beat pass in a few cycles
            if special == "late above inside":
                first, step = -beats - beats // 4 - 4, max(1, beats // 64)
            for offset in range(first, 1, step):
                cases.append(build(rng, len(cases), special, offset, size))
    dep_words = []
    for case in cases:
        case.words[R_DEP + 9] = len(dep_words)
        dep_words += case.dep_samples
    with open(os.path.join(args.out, "cases.hex"), "w") as f:
        f.write("// written by tests/unit/edge/gen_cases.py\n")
        for case in cases:
            for word in case.words:
                f.write("%08x\n" % (word & 0xFFFFFFFF))
    with open(os.path.join(args.out, "dep.hex"), "w") as f:
        f.write("// written by tests/unit/edge/gen_cases.py\n")
        for word in dep_words + [0]:
            f.write("%03x\n" % word)
    with open(os.path.join(args.out, "count.hex"), "w") as f:
        f.write("// written by tests/unit/edge/gen_cases.py\n")
        f.write("%08x\n%08x\n" % (len(cases), len(dep_words) + 1))


if __name__ == "__main__":
    main()
