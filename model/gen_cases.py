"""Writes the testbench's cases into tests/cases/ (run from the repository root)."""

import os
import random
import sys

from model import ipr_model as ipr
from model import ipr_stream as stream

NONE, HORZ, VERT, SPLIT, HORZ_4, VERT_4 = range(6)

LUMA_MODES = tuple(range(13))
SMOOTH_MODES = (ipr.MODE_SMOOTH, ipr.MODE_SMOOTH_V, ipr.MODE_SMOOTH_H)


class Choice:
    """Prediction choices of one coding block."""

    def __init__(self, mode=ipr.MODE_DC, angle=0, depth=0, lossless=False,
                 uv_mode=ipr.MODE_DC, uv_angle=0, alpha_cb=0, alpha_cr=0,
                 modes=None, cfl_extent=None):
        self.mode = mode
        self.angle = angle
        self.depth = depth
        self.lossless = lossless
        self.uv_mode = uv_mode
        self.uv_angle = uv_angle
        self.alpha_cb = alpha_cb
        self.alpha_cr = alpha_cr
        # per transform block (mode, angle) of luma, for streams that vary them
        self.modes = modes
        # CfL columns and rows given as coded, when fewer than the luma sent
        self.cfl_extent = cfl_extent


def split_tx(width, height):
    if width == height:
        return width // 2, height // 2
    if width > height:
        return width // 2, height
    return width, height // 2


def luma_tx(width, height, depth):
    width = min(width, 64)
    height = min(height, 64)
    for _ in range(depth):
        if min(width, height) == 4:
            break
        width, height = split_tx(width, height)
    return width, height


def random_angle(rng, mode):
    if ipr.is_directional(mode):
        return rng.randint(-3, 3)
    return 0


def random_alpha(rng):
    return rng.choice([a for a in range(-16, 17) if a != 0])


class Policy:
    """Random choices of a stream. Cases override what they need."""

    partition_weights = {NONE: 3, HORZ: 2, VERT: 2, SPLIT: 3, HORZ_4: 1, VERT_4: 1}
    cfl_rate = 0.3
    palette_rate = 0.05
    filter_intra_rate = 0.05
    lossless_rate = 0.03
    filt_en = 1

    def __init__(self, rng):
        self.rng = rng

    def partition(self, walker, row, col, size, has_rows, has_cols):
        rng = self.rng
        # Coding blocks stay 8x8 or larger, which frame sizes in multiples of 8 allow.
        assert size > 8 or (has_rows and has_cols)
        if size == 8:
            return NONE
        if not has_rows and not has_cols:
            return SPLIT
        if not has_rows:
            return rng.choice((HORZ, SPLIT))
        if not has_cols:
            return rng.choice((VERT, SPLIT))
        allowed = [NONE, HORZ, VERT, SPLIT]
        if 16 < size < 128:
            allowed += [HORZ_4, VERT_4]
        weights = [self.partition_weights[kind] for kind in allowed]
        return rng.choices(allowed, weights)[0]

    def coding(self, walker, row, col, width, height):
        rng = self.rng
        choice = Choice()
        choice.lossless = rng.random() < self.lossless_rate
        roll = rng.random()
        if roll < self.palette_rate and width <= 64 and height <= 64:
            choice.mode = ipr.MODE_PALETTE
        elif (roll < self.palette_rate + self.filter_intra_rate and width <= 32
              and height <= 32):
            choice.mode = ipr.MODE_FILTER_INTRA
        else:
            choice.mode = rng.choice(LUMA_MODES)
            choice.angle = random_angle(rng, choice.mode)
        choice.depth = rng.choice((0, 0, 1, 2))
        if walker.cfl_allowed(width, height, choice.lossless) and rng.random() < self.cfl_rate:
            choice.uv_mode = ipr.MODE_CFL
            choice.alpha_cb = random_alpha(rng)
            choice.alpha_cr = random_alpha(rng)
        elif rng.random() < self.palette_rate and width <= 64 and height <= 64:
            choice.uv_mode = ipr.MODE_PALETTE
        else:
            choice.uv_mode = rng.choice(LUMA_MODES)
            choice.uv_angle = random_angle(rng, choice.uv_mode)
        return choice

    def residual(self, count, bitdepth):
        rng = self.rng
        roll = rng.random()
        if roll < 0.8:
            return [max(-32768, min(32767, int(rng.gauss(0, 6)))) for _ in range(count)]
        if roll < 0.95:
            spread = 1 << bitdepth
            return [rng.randint(-spread, spread) for _ in range(count)]
        values = []
        for _ in range(count):
            pick = rng.random()
            if pick < 0.1:
                values.append(rng.choice((-32768, 32767)))
            elif pick < 0.6:
                values.append(rng.randint(-4096, 4096))
            else:
                values.append(rng.randint(-8, 8))
        return values

    def external(self, mode, count, bitdepth):
        rng = self.rng
        top = (1 << bitdepth) - 1
        if mode == ipr.MODE_PALETTE:
            colors = [rng.randint(0, top) for _ in range(rng.randint(2, 8))]
            return [rng.choice(colors) for _ in range(count)]
        return [rng.randint(0, top) for _ in range(count)]


ALL_COMBOS = tuple((mode, angle) for mode in LUMA_MODES
                   for angle in (range(-3, 4) if ipr.is_directional(mode) else (0,)))
# zone 2 (90 to 180 degrees), zone 3 (above 180) and DC, for blocks at the bottom edge
EDGE_COMBOS = tuple(combo for combo in ALL_COMBOS
                    if ipr.is_directional(combo[0])
                    and ipr.prediction_angle(*combo) not in (90, 180)
                    and ipr.prediction_angle(*combo) > 90) + ((ipr.MODE_DC, 0),) * 6
EVEN_EXTENTS = tuple(range(2, 17, 2))


class MixedPolicy(Policy):
    """Random coding blocks around planned ones. Modes and angles not yet seen in a plane come
    first, and blocks near the frame's bottom edge mostly take zone 2, zone 3 or DC.

    Some CfL blocks give a coded extent shorter than the luma sent. AV1 frames are whole 8x8
    units, so its own extents are multiples of 4 chroma samples, and only these cut blocks
    reach 2, 6, 10 and 14.
    """

    palette_rate = 0.08
    filter_intra_rate = 0.1
    lossless_rate = 0.04
    cfl_rate = 0.25
    edge_rate = 0.7
    cut_rate = 0.6

    def __init__(self, rng):
        Policy.__init__(self, rng)
        self.plan = {}
        self.overrides = {}
        self.queues = {}
        self.smallest = False
        self.missing = (set(EVEN_EXTENTS), set(EVEN_EXTENTS))

    def draw(self, combos, seen):
        fresh = [combo for combo in combos if combo not in seen]
        if fresh:
            return self.rng.choice(fresh)
        queue = self.queues.setdefault((combos, id(seen)), [])
        if not queue:
            queue.extend(combos)
            self.rng.shuffle(queue)
        return queue.pop()

    def extent(self, size, missing):
        choices = sorted(value for value in missing if value <= size)
        value = self.rng.choice(choices or [v for v in EVEN_EXTENTS if v <= size])
        missing.discard(value)
        return value

    def partition(self, walker, row, col, size, has_rows, has_cols):
        rng = self.rng
        key = (row, col, size)
        if key in self.plan:
            return self.plan[key]
        if size == 8:
            return NONE
        if size >= 64 or not (has_rows or has_cols) or self.smallest:
            return SPLIT
        if not has_rows:
            return rng.choice((HORZ, SPLIT))
        if not has_cols:
            return rng.choice((VERT, SPLIT))
        if size == 32:
            weights = {NONE: 2, HORZ: 2, VERT: 2, SPLIT: 6, HORZ_4: 1, VERT_4: 1}
        else:
            weights = {NONE: 4, HORZ: 2, VERT: 2, SPLIT: 3}
        kinds = list(weights)
        return rng.choices(kinds, [weights[kind] for kind in kinds])[0]

    def coding(self, walker, row, col, width, height):
        rng = self.rng
        max_x, max_y = walker.limits(0)
        chroma_max_y = walker.limits(1)[1]
        choice = Choice()
        choice.lossless = max(width, height) <= 16 and rng.random() < self.lossless_rate
        roll = rng.random()
        if roll < self.palette_rate and width <= 64 and height <= 64:
            choice.mode = ipr.MODE_PALETTE
        elif (roll < self.palette_rate + self.filter_intra_rate and width <= 32
              and height <= 32):
            choice.mode = ipr.MODE_FILTER_INTRA
        elif row + 2 * height - 1 > max_y and col > 0 and rng.random() < self.edge_rate:
            choice.mode, choice.angle = self.draw(EDGE_COMBOS, walker.luma_combos)
        else:
            choice.mode, choice.angle = self.draw(ALL_COMBOS, walker.luma_combos)
        choice.depth = rng.choice((0, 0, 1, 2))
        if walker.cfl_allowed(width, height, choice.lossless) and rng.random() < self.cfl_rate:
            choice.uv_mode = ipr.MODE_CFL
            choice.alpha_cb = random_alpha(rng)
            choice.alpha_cr = random_alpha(rng)
            if rng.random() < self.cut_rate:
                choice.cfl_extent = (self.extent(width // 2, self.missing[0]),
                                     self.extent(height // 2, self.missing[1]))
        elif rng.random() < self.palette_rate and width <= 64 and height <= 64:
            choice.uv_mode = ipr.MODE_PALETTE
        elif (row + 2 * height - 2 > 2 * chroma_max_y and col > 0
              and rng.random() < self.edge_rate):
            choice.uv_mode, choice.uv_angle = self.draw(EDGE_COMBOS, walker.chroma_combos)
        else:
            choice.uv_mode, choice.uv_angle = self.draw(ALL_COMBOS, walker.chroma_combos)
        for name, value in self.overrides.get((row, col), {}).items():
            setattr(choice, name, value)
        if choice.cfl_extent is not None:
            self.missing[0].discard(choice.cfl_extent[0])
            self.missing[1].discard(choice.cfl_extent[1])
        return choice


class Walker:
    """Builds a stream in AV1 decode order and tracks what each plane has reconstructed."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.words = []
        self.residuals = []
        self.externals = []
        self.policy = Policy(self.rng)
        self.bd10 = 1
        self.max_x = 4095
        self.max_y = 4095
        self.tile_w = 4096
        self.decoded = [set(), set(), set()]
        self.modes = [{}, {}]
        self.output_beats = 0
        self.stop_at = None
        self.luma_combos = set()
        self.chroma_combos = set()
        self.model = stream.StreamModel()
        self.targets = {}

    # configuration

    def config(self, bd10, tile_w, max_x, max_y, tile_start=1):
        self.bd10 = bd10
        self.tile_w = tile_w
        self.max_x = max_x
        self.max_y = max_y
        config = stream.Config(bd10, tile_start, tile_w, max_x, max_y)
        self.words.append(config.encode())
        self.model.apply_config(config)
        if tile_start:
            self.decoded = [set(), set(), set()]
            self.modes = [{}, {}]

    def bitdepth(self):
        return 10 if self.bd10 else 8

    def limits(self, plane):
        if plane == 0:
            return self.max_x, self.max_y
        return ((self.max_x + 1) >> 1) - 1, ((self.max_y + 1) >> 1) - 1

    def cfl_allowed(self, width, height, lossless):
        if lossless:
            return width == 8 and height == 8
        return width <= 32 and height <= 32

    # availability

    def is_decoded(self, plane, row, col):
        return (row >> 2, col >> 2) in self.decoded[plane]

    def all_decoded(self, plane, positions):
        positions = list(positions)
        return bool(positions) and all(self.is_decoded(plane, r, c) for r, c in positions)

    def availability(self, plane, x, y, w, h):
        max_x, max_y = self.limits(plane)
        have_a = y > 0 and self.all_decoded(
            plane, ((y - 1, c) for c in range(x, min(x + w, max_x + 1), 4)))
        have_l = x > 0 and self.all_decoded(
            plane, ((r, x - 1) for r in range(y, min(y + h, max_y + 1), 4)))
        have_ar = have_a and self.all_decoded(
            plane, ((y - 1, c) for c in range(x + w, min(x + 2 * w, max_x + 1), 4)))
        have_bl = have_l and self.all_decoded(
            plane, ((r, x - 1) for r in range(y + h, min(y + 2 * h, max_y + 1), 4)))
        return int(have_a), int(have_l), int(have_ar), int(have_bl)

    def mark(self, plane, x, y, w, h):
        for r in range(y >> 2, (y + h) >> 2):
            for c in range(x >> 2, (x + w) >> 2):
                self.decoded[plane].add((r, c))

    def filter_type(self, plane, row, col):
        """AV1's get_filter_type from the modes of the coding blocks above and left."""
        table = self.modes[0 if plane == 0 else 1]
        mi_row = row >> 2
        mi_col = col >> 2
        if plane == 0:
            above = (mi_row - 1, mi_col)
            left = (mi_row, mi_col - 1)
        else:
            above = (mi_row - 1, mi_col + 1)
            left = (mi_row + 1, mi_col - 1)
        smooth = table.get(above) in SMOOTH_MODES or table.get(left) in SMOOTH_MODES
        return int(smooth)

    # superblocks and partitions

    def superblock(self, row, col, size):
        self.partition(row, col, size)

    def partition(self, row, col, size):
        rows_end = self.max_y + 1
        cols_end = min(self.max_x + 1, self.tile_w)
        if row >= rows_end or col >= cols_end:
            return
        if self.stop_at is not None and self.output_beats >= self.stop_at:
            return
        half = size // 2
        quarter = size // 4
        has_rows = row + half < rows_end
        has_cols = col + half < cols_end
        kind = self.policy.partition(self, row, col, size, has_rows, has_cols)
        if not has_rows and not has_cols:
            assert kind == SPLIT
        elif not has_rows:
            assert kind in (HORZ, SPLIT)
        elif not has_cols:
            assert kind in (VERT, SPLIT)
        assert size > 8 or kind == NONE
        assert kind not in (HORZ_4, VERT_4) or size in (32, 64)
        if kind == NONE:
            self.coding_block(row, col, size, size)
        elif kind == HORZ:
            self.coding_block(row, col, size, half)
            if has_rows:
                self.coding_block(row + half, col, size, half)
        elif kind == VERT:
            self.coding_block(row, col, half, size)
            if has_cols:
                self.coding_block(row, col + half, half, size)
        elif kind == SPLIT:
            for r, c in ((0, 0), (0, half), (half, 0), (half, half)):
                self.partition(row + r, col + c, half)
        elif kind == HORZ_4:
            for k in range(4):
                if row + k * quarter < rows_end:
                    self.coding_block(row + k * quarter, col, size, quarter)
        elif kind == VERT_4:
            for k in range(4):
                if col + k * quarter < cols_end:
                    self.coding_block(row, col + k * quarter, quarter, size)

    # coding blocks

    def coding_block(self, row, col, width, height, choice=None):
        if choice is None:
            choice = self.policy.coding(self, row, col, width, height)
        if row > self.max_y or col > self.max_x:
            return
        self.chroma_combos.add((choice.uv_mode, choice.uv_angle))
        for mode, angle in choice.modes or [(choice.mode, choice.angle)]:
            self.luma_combos.add((mode, angle))
        filt_type_y = self.filter_type(0, row, col)
        filt_type_uv = self.filter_type(1, row, col)
        for r in range(row >> 2, (row + height) >> 2):
            for c in range(col >> 2, (col + width) >> 2):
                self.modes[0][(r, c)] = (ipr.MODE_DC if choice.mode >= ipr.MODE_CFL
                                         else choice.mode)
                self.modes[1][(r, c)] = (ipr.MODE_DC if choice.uv_mode >= ipr.MODE_CFL
                                         else choice.uv_mode)

        if choice.lossless:
            tx_w = tx_h = 4
        else:
            tx_w, tx_h = luma_tx(width, height, choice.depth)
        cfl = choice.uv_mode == ipr.MODE_CFL
        chroma_w = width // 2
        chroma_h = height // 2
        max_x, max_y = self.limits(0)

        # coded luma extent, which CfL replicates past
        cfl_w = cfl_h = 1
        if cfl:
            end_x = end_y = 0
            for ty in range(0, height, tx_h):
                for tx in range(0, width, tx_w):
                    if col + tx <= max_x and row + ty <= max_y:
                        end_x = col + tx + tx_w
                        end_y = row + ty + tx_h
            cfl_w = min(chroma_w, (end_x - col) // 2)
            cfl_h = min(chroma_h, (end_y - row) // 2)
            if choice.cfl_extent is not None:
                cfl_w = min(cfl_w, choice.cfl_extent[0])
                cfl_h = min(cfl_h, choice.cfl_extent[1])

        index = 0
        for chunk_y in range(0, height, 64):
            for chunk_x in range(0, width, 64):
                for ty in range(chunk_y, min(height, chunk_y + 64), tx_h):
                    for tx in range(chunk_x, min(width, chunk_x + 64), tx_w):
                        mode, angle = choice.mode, choice.angle
                        if choice.modes is not None:
                            mode, angle = choice.modes[index]
                        index += 1
                        self.transform_block(0, col + tx, row + ty, tx_w, tx_h, mode, angle,
                                             filt_type_y, capture=int(cfl), cfl_w=cfl_w,
                                             cfl_h=cfl_h)
                span_w = min(chroma_w, 32)
                span_h = min(chroma_h, 32)
                if choice.lossless:
                    uv_w = uv_h = 4
                else:
                    uv_w, uv_h = span_w, span_h
                base_x = (col + chunk_x) // 2
                base_y = (row + chunk_y) // 2
                for plane, alpha in ((1, choice.alpha_cb), (2, choice.alpha_cr)):
                    for ty in range(0, span_h, uv_h):
                        for tx in range(0, span_w, uv_w):
                            self.transform_block(plane, base_x + tx, base_y + ty, uv_w, uv_h,
                                                 choice.uv_mode, choice.uv_angle, filt_type_uv,
                                                 alpha=alpha if cfl else 0, cfl_w=cfl_w,
                                                 cfl_h=cfl_h)

    def transform_block(self, plane, x, y, w, h, mode, angle, filt_type, capture=0,
                        alpha=0, cfl_w=1, cfl_h=1):
        max_x, max_y = self.limits(plane)
        if x > max_x or y > max_y:
            return
        have_a, have_l, have_ar, have_bl = self.availability(plane, x, y, w, h)
        if mode != ipr.MODE_CFL and not capture:
            cfl_w = cfl_h = 1
        block = stream.Block(plane, x, y, w, h, mode, angle, self.policy.filt_en, filt_type,
                             have_a, have_l, have_ar, have_bl, alpha, cfl_w, cfl_h, capture)
        self.words.append(block.encode())
        bitdepth = self.bitdepth()
        values = self.policy.residual(w * h, bitdepth)
        if any((plane, y + i, x + j) in self.targets for i in range(h) for j in range(w)):
            values = self.target_residuals(block, values)
        residuals = [stream.pack(values[start:start + stream.LANES], stream.RES_W)
                     for start in range(0, w * h, stream.LANES)]
        externals = []
        if mode in (ipr.MODE_PALETTE, ipr.MODE_FILTER_INTRA):
            values = self.policy.external(mode, w * h, bitdepth)
            externals = [stream.pack(values[start:start + stream.LANES], stream.SAMPLE_W)
                         for start in range(0, w * h, stream.LANES)]
        self.emit(block, residuals, externals)

    def directed_block(self, plane, x, y, w, h, mode, angle=0, bits=(0, 0, 0, 0), paint=None,
                       alpha=0, cfl_count=1, capture=0):
        """A block with the availability bits given, which may be fewer than those reconstructed.

        paint(x, y, k) gives the samples of a palette or filter-intra block, where k counts the
        block's samples in raster order. Every residual is 0.
        """
        have = self.availability(plane, x, y, w, h)
        assert all(bit <= ready for bit, ready in zip(bits, have)), (plane, x, y, bits, have)
        block = stream.Block(plane, x, y, w, h, mode, angle, self.policy.filt_en, 0, *bits,
                             alpha=alpha, cfl_w=cfl_count, cfl_h=cfl_count, capture=capture)
        externals = []
        if mode in (ipr.MODE_PALETTE, ipr.MODE_FILTER_INTRA):
            values = [paint(x + j, y + i, i * w + j) for i in range(h) for j in range(w)]
            externals = [stream.pack(values[start:start + stream.LANES], stream.SAMPLE_W)
                         for start in range(0, w * h, stream.LANES)]
        residuals = [stream.pack([0] * stream.LANES, stream.RES_W)] * block.beats()
        self.words.append(block.encode())
        self.emit(block, residuals, externals)

    def emit(self, block, residuals, externals):
        self.residuals += residuals
        self.externals += externals
        self.model.block(block, iter(residuals), iter(externals))
        self.mark(block.plane, block.x, block.y, block.w, block.h)
        self.output_beats += block.beats()

    def target_residuals(self, block, values):
        """Residuals that reconstruct the target samples of the block, from the running model."""
        assert block.mode < ipr.MODE_CFL
        model = self.model
        max_x, max_y = model.limits(block.plane)
        pred = ipr.predict_block(model.frames[block.plane], block.x, block.y, block.w, block.h,
                                 block.mode, block.angle, block.have_a, block.have_l,
                                 block.have_ar, block.have_bl, block.filt_en, block.filt_type,
                                 max_x, max_y, model.bitdepth())
        values = list(values)
        for i in range(block.h):
            for j in range(block.w):
                target = self.targets.get((block.plane, block.y + i, block.x + j))
                if target is not None:
                    values[i * block.w + j] = target - pred[i][j]
        return values


def finish(walker, name, root):
    model = stream.StreamModel()
    out, edge = model.run(walker.words, walker.residuals, walker.externals)
    if model.faults:
        raise ValueError("%s: the neighbour stores would not hold %s"
                         % (name, "; ".join(model.faults[:5])))
    stream.write_case(os.path.join(root, name), walker.words, walker.residuals,
                      walker.externals, out, edge)
    kinds = [kind for kind, _, _ in out if kind]
    print("%-9s %5d descriptors %5d output beats %4d edge beats %4d class 1 %4d class 2"
          % (name, len(walker.words), len(out), len(edge), kinds.count(1), kinds.count(2)))
    return model


# cases

class WorkloadPolicy(Policy):
    """Coding blocks of 16x16 (50% of luma area), 32x32 (30%) and 64x64 (20%)."""

    cfl_rate = 0.25
    palette_rate = 0.0
    filter_intra_rate = 0.0
    lossless_rate = 0.0

    def partition(self, walker, row, col, size, has_rows, has_cols):
        if not (has_rows and has_cols):
            return Policy.partition(self, walker, row, col, size, has_rows, has_cols)
        if size == 64:
            return NONE if self.rng.random() < 0.2 else SPLIT
        if size == 32:
            return NONE if self.rng.random() < 0.375 else SPLIT
        return NONE

    def coding(self, walker, row, col, width, height):
        choice = Policy.coding(self, walker, row, col, width, height)
        choice.depth = self.rng.choice((0, 1))
        return choice


class StressPolicy(Policy):
    """16x16 coding blocks of four 8x8 luma blocks, each reading the one before it."""

    # modes that read LeftCol[7], which holds the last sample of the block to the left
    LEFT_MODES = ((ipr.MODE_DC, 0), (ipr.MODE_H, -3), (ipr.MODE_H, 0), (ipr.MODE_H, 2),
                  (ipr.MODE_D157, -2), (ipr.MODE_D157, 1), (ipr.MODE_D203, 0),
                  (ipr.MODE_D203, 3), (ipr.MODE_SMOOTH, 0), (ipr.MODE_SMOOTH_V, 0),
                  (ipr.MODE_SMOOTH_H, 0), (ipr.MODE_PAETH, 0))

    def partition(self, walker, row, col, size, has_rows, has_cols):
        return NONE if size == 16 else SPLIT

    def coding(self, walker, row, col, width, height):
        rng = self.rng
        first = (rng.choice(LUMA_MODES), 0)
        first = (first[0], random_angle(rng, first[0]))
        # The third block reads the above-right row, where the second block ends.
        third = (ipr.MODE_D45, rng.randint(-3, 1))
        modes = [first, rng.choice(self.LEFT_MODES), third, rng.choice(self.LEFT_MODES)]
        return Choice(depth=1, uv_mode=ipr.MODE_CFL, alpha_cb=random_alpha(rng),
                      alpha_cr=random_alpha(rng), modes=modes)


class LatencyPolicy(Policy):
    """Coding blocks of several transform blocks with modes that read their neighbours."""

    cfl_rate = 0.5
    palette_rate = 0.0
    filter_intra_rate = 0.0
    partition_weights = {NONE: 2, HORZ: 2, VERT: 2, SPLIT: 5, HORZ_4: 1, VERT_4: 1}
    READING = (ipr.MODE_DC, ipr.MODE_SMOOTH, ipr.MODE_SMOOTH_V, ipr.MODE_SMOOTH_H,
               ipr.MODE_PAETH, ipr.MODE_D135, ipr.MODE_D113, ipr.MODE_D157, ipr.MODE_H,
               ipr.MODE_D203)

    def partition(self, walker, row, col, size, has_rows, has_cols):
        if size == 64 and has_rows and has_cols:
            return NONE if self.rng.random() < 0.15 else SPLIT
        return Policy.partition(self, walker, row, col, size, has_rows, has_cols)

    def coding(self, walker, row, col, width, height):
        rng = self.rng
        choice = Policy.coding(self, walker, row, col, width, height)
        # Lossless 16x16 blocks give the only chroma pairs in AV1 order (4x4 chroma).
        choice.lossless = width == 16 and height == 16 and rng.random() < 0.4
        if rng.random() < 0.75:
            choice.mode = rng.choice(self.READING)
            choice.angle = random_angle(rng, choice.mode)
        if choice.lossless:
            choice.uv_mode = rng.choice(self.READING)
            choice.uv_angle = random_angle(rng, choice.uv_mode)
        choice.depth = rng.choice((1, 1, 2)) if max(width, height) <= 32 else 1
        return choice


class ExtPolicy(Policy):
    palette_rate = 0.25
    filter_intra_rate = 0.35
    cfl_rate = 0.2
    lossless_rate = 0.0
    partition_weights = {NONE: 1, HORZ: 2, VERT: 2, SPLIT: 5, HORZ_4: 1, VERT_4: 1}


class PlanPolicy(Policy):
    """Partitions and transform depths from a table, modes from a coverage list."""

    def __init__(self, rng, plan, depths=None, cfl_rate=0.3, queues=None):
        Policy.__init__(self, rng)
        self.plan = plan
        self.depths = depths or {}
        self.cfl_rate = cfl_rate
        self.palette_rate = 0.0
        self.filter_intra_rate = 0.0
        self.lossless_rate = 0.0
        combos = [(mode, angle) for mode in LUMA_MODES for angle in
                  (range(-3, 4) if ipr.is_directional(mode) else (0,))]
        self.combos = combos
        self.luma_queue, self.chroma_queue = queues if queues else ([], [])

    def next_combo(self, queue):
        if not queue:
            queue.extend(self.combos)
            self.rng.shuffle(queue)
        return queue.pop()

    def partition(self, walker, row, col, size, has_rows, has_cols):
        key = (row, col, size)
        if key in self.plan:
            return self.plan[key]
        if not (has_rows and has_cols):
            return Policy.partition(self, walker, row, col, size, has_rows, has_cols)
        return SPLIT if size > 8 else NONE

    def coding(self, walker, row, col, width, height):
        rng = self.rng
        choice = Choice()
        choice.mode, choice.angle = self.next_combo(self.luma_queue)
        choice.depth = self.depths.get((row, col), rng.choice((0, 1)))
        if walker.cfl_allowed(width, height, False) and rng.random() < self.cfl_rate:
            choice.uv_mode = ipr.MODE_CFL
            choice.alpha_cb = random_alpha(rng)
            choice.alpha_cr = random_alpha(rng)
        else:
            choice.uv_mode, choice.uv_angle = self.next_combo(self.chroma_queue)
        return choice


class DirectedPolicy(Policy):
    """Partitions and coding block choices from tables, for directed streams."""

    def __init__(self, rng, plan, choices, filt_en=1):
        Policy.__init__(self, rng)
        self.plan = plan
        self.choices = choices
        self.filt_en = filt_en

    def partition(self, walker, row, col, size, has_rows, has_cols):
        return self.plan[(row, col, size)]

    def coding(self, walker, row, col, width, height):
        return self.choices[(row, col)]


def left_column_superblocks(walker, bd10):
    """A 128x128 superblock of four 64x64 blocks, then the next superblock's first block.

    Block (64, 0) writes column 127, rows 0 to 63, and blocks (0, 64) and (64, 64) write
    rows 64 to 127 before the 16x64 H block at (128, 0) reads rows 0 to 63 of that column
    (column 63, rows 0 to 31 in chroma).
    """
    plan = {(0, 0, 128): SPLIT, (0, 0, 64): NONE, (0, 64, 64): NONE, (64, 0, 64): NONE,
            (64, 64, 64): NONE}
    choices = {
        (0, 0): Choice(mode=ipr.MODE_SMOOTH, depth=0, uv_mode=ipr.MODE_DC),
        (0, 64): Choice(mode=ipr.MODE_PAETH, depth=1, uv_mode=ipr.MODE_SMOOTH_H),
        (64, 0): Choice(mode=ipr.MODE_D203, angle=2, depth=0, uv_mode=ipr.MODE_H),
        (64, 64): Choice(mode=ipr.MODE_D157, angle=-1, depth=1, uv_mode=ipr.MODE_PAETH),
    }
    walker.policy = DirectedPolicy(walker.rng, plan, choices)
    walker.config(bd10, 256, 255, 127)
    walker.superblock(0, 0, 128)
    walker.coding_block(0, 128, 16, 64, Choice(mode=ipr.MODE_H, depth=0, uv_mode=ipr.MODE_H))


def corner_pairs(walker, bd10):
    """Dependent pairs that read a corner their first block has just replaced in a store.

    In every 16x16 region the second of two blocks in a row (V + 1, 93 degrees) or in a
    column (H - 1, 177 degrees) reads the top-left sample that the first block replaces,
    in the line store with its bottom row or in the left column with its right column.
    Lossless regions give the 4x4 chroma pairs. Regions with a 16x8 or 8x16 transform
    first make the corner come from the spare that the first block of the pair writes.
    """
    scale = 1 if bd10 else 4
    corner = 768 // scale

    def row_pair(row, col, lossless):
        first = Choice(mode=ipr.MODE_PAETH, depth=0, uv_mode=ipr.MODE_DC)
        second = Choice(mode=ipr.MODE_V, angle=1, depth=1, lossless=lossless,
                        uv_mode=ipr.MODE_V, uv_angle=1)
        return HORZ, {(row, col): first, (row + 8, col): second}

    def column_pair(row, col, lossless):
        first = Choice(mode=ipr.MODE_D113, angle=-2, depth=0, uv_mode=ipr.MODE_DC)
        second = Choice(mode=ipr.MODE_H, angle=-1, depth=1, lossless=lossless,
                        uv_mode=ipr.MODE_H, uv_angle=-1)
        return VERT, {(row, col): first, (row, col + 8): second}

    def late_window(row, col):
        first = Choice(mode=ipr.MODE_DC, depth=0, uv_mode=ipr.MODE_DC)
        pair = Choice(mode=ipr.MODE_D135, depth=1, uv_mode=ipr.MODE_DC)
        return HORZ, {(row, col): first, (row + 8, col): pair}

    def corner_filter(row, col):
        return NONE, {(row, col): Choice(mode=ipr.MODE_D135, depth=0, uv_mode=ipr.MODE_DC)}

    def tile(filt_en, regions, targets):
        plan = {}
        choices = {}
        for (row, col), (build, *args) in regions:
            kind, picks = build(row, col, *args)
            plan[(row, col, 16)] = kind
            choices.update(picks)
        walker.policy = DirectedPolicy(walker.rng, plan, choices, filt_en)
        walker.targets = targets
        walker.config(bd10, 64, 4095, 4095)
        for (row, col), _ in regions:
            walker.partition(row, col, 16)
        walker.targets = {}

    # corners of the pairs apart from their neighbours
    targets = {(0, 7, 7): corner, (0, 7, 23): corner}
    for plane in (1, 2):
        targets[(plane, 11, 3)] = corner
        targets[(plane, 3, 27)] = corner

    # 16x16 D135 at (16, 16): top-left 160, above row and left column 0
    targets[(0, 15, 15)] = 160
    for k in range(16):
        targets[(0, 15, 16 + k)] = 0
        targets[(0, 16 + k, 15)] = 0

    # late window: the first D135 block gives the left column of the second
    column = [512, 512, 512, 512, 512, 768, 512, 512]
    for row in range(16):
        for col in range(32, 48 if row < 8 else 40):
            targets[(0, row, col)] = 512 // scale
    for k, value in enumerate(column):
        targets[(0, 8 + k, 39)] = value // scale

    tile(1, [((0, 0), (row_pair, False)), ((0, 16), (column_pair, False)),
             ((16, 0), (row_pair, True)), ((16, 16), (corner_filter,)),
             ((0, 32), (late_window,)), ((0, 48), (column_pair, True))], targets)

    targets = {(0, 7, 7): corner}
    for plane in (1, 2):
        targets[(plane, 3, 11)] = corner
        targets[(plane, 11, 3)] = corner
    tile(0, [((0, 0), (row_pair, False)), ((0, 16), (column_pair, True)),
             ((16, 0), (row_pair, True))], targets)


def far_corner_region(walker):
    """A 32x32 region at luma column 512 of a wide 10-bit tile.

    The 8x16 blocks at (16, 512) and (16, 520) sit under one 16x16 block, so the chroma block
    of the second takes its corner from the row corner store entry that the first writes, with
    tag 260, in chroma row group 2. Its luma block and its Cb block come in between, so that
    entry is read from the store and not from the bus. The 16x16 D203 block at (16, 528) with
    angle +3 and filter type 0 has an angle distance of exactly 32 on a left column of
    alternating extremes, where AV1 picks filter strength 3 over 2.
    """
    plan = {(0, 512, 32): SPLIT, (0, 512, 16): NONE, (0, 528, 16): NONE,
            (16, 512, 16): VERT, (16, 528, 16): NONE}
    choices = {
        (0, 512): Choice(mode=ipr.MODE_DC, depth=0, uv_mode=ipr.MODE_DC),
        (0, 528): Choice(mode=ipr.MODE_D135, depth=0, uv_mode=ipr.MODE_DC),
        (16, 512): Choice(mode=ipr.MODE_V, depth=0, uv_mode=ipr.MODE_DC),
        (16, 520): Choice(mode=ipr.MODE_H, depth=0, uv_mode=ipr.MODE_D135),
        (16, 528): Choice(mode=ipr.MODE_D203, angle=3, depth=0, uv_mode=ipr.MODE_DC),
    }
    targets = {(1, 7, 259): 100, (2, 7, 259): 900}
    for k in range(16):
        targets[(0, 16 + k, 527)] = 1023 if k % 2 else 0
    walker.policy = DirectedPolicy(walker.rng, plan, choices)
    walker.targets = targets
    walker.config(1, 1024, 4095, 4095)
    walker.partition(0, 512, 32)
    walker.targets = {}


def narrow_tile_smooth(walker):
    """A 32x64 SMOOTH block at (64, 0) of a 10-bit tile that is 8 columns wide.

    Without a left neighbour the block copies AboveRow[0] into its whole left column when the
    above line arrives. The above row is clipped to 8 samples and needs two chunk passes, but
    the left column needs one for each of its first five chunks, and SMOOTH reads LeftCol[63]
    of chunk 3 in its first beat, so the bank must not be handed over before the left column
    is done.
    """
    walker.policy = Policy(walker.rng)
    walker.targets = {(0, 63, 0): 1000}
    walker.config(1, 8, 7, 4095)
    for row in range(0, 64, 8):
        walker.coding_block(row, 0, 8, 8, Choice(mode=ipr.MODE_DC, depth=0,
                                                 uv_mode=ipr.MODE_DC))
    walker.targets = {}
    walker.coding_block(64, 0, 32, 64, Choice(mode=ipr.MODE_SMOOTH, depth=0,
                                              uv_mode=ipr.MODE_DC))


def stale_line_spare(walker):
    """A 4x4 Paeth block at (8, 4) below a 4x4 palette block at (8, 0), in a 10-bit tile that
    starts where an earlier tile left the same two first blocks.

    The earlier tile wrote the line spare of column 8 with tag 4 and another corner value, and
    the new tile's palette block rewrites it only with its bottom row. The Paeth block's line
    read is accepted one cycle before that bottom row is in the reconstruction register, so the
    read returns the earlier tile's spare, while the spare event of the bottom row writes the
    corner before the read returns. The corner must keep the event's value.
    """
    walker.policy = Policy(walker.rng)
    for corner in (100, 900):
        walker.config(1, 64, 4095, 4095)
        walker.targets = {(0, 3, 7): corner}
        walker.transform_block(0, 0, 0, 8, 8, ipr.MODE_DC, 0, 0)
        walker.targets = {}
        walker.transform_block(0, 8, 0, 4, 4, ipr.MODE_PALETTE, 0, 0)
    walker.transform_block(0, 8, 4, 4, 4, ipr.MODE_PAETH, 0, 0)


def tall_left_spare(walker):
    """A 16x64 V block at (16, 0) with only its left neighbour, and the 16x16 D135 block below it.

    V reads neither the left column nor the corner, so all that it reads is ready once the above
    row has been copied from LeftCol[0], a cycle before the left-column group that holds
    LeftCol[63] is written. That sample becomes the line spare of column 16, which the D135
    block takes as its corner, so the V block must not be handed over before its last left
    group is written. Small chroma blocks in between let each luma neighbour finish before the
    next luma block is prepared.
    """
    walker.policy = Policy(walker.rng)
    walker.config(1, 64, 4095, 4095)
    walker.targets = {(0, 63, 15): 100}
    walker.transform_block(0, 0, 0, 16, 64, ipr.MODE_DC, 0, 0)
    walker.targets = {}
    for plane in (1, 2):
        walker.transform_block(plane, 0, 0, 4, 4, ipr.MODE_DC, 0, 0)
    walker.transform_block(0, 16, 0, 16, 64, ipr.MODE_V, 0, 0)
    walker.transform_block(0, 0, 64, 16, 16, ipr.MODE_DC, 0, 0)
    for plane in (1, 2):
        walker.transform_block(plane, 0, 32, 4, 4, ipr.MODE_DC, 0, 0)
    walker.transform_block(0, 16, 64, 16, 16, ipr.MODE_D135, 0, 0)


def late_line_event(walker, width, corner):
    """An 8x8 Paeth block at (64, 16) below a width x 16 block at (64, 0), whose left
    neighbour is a 32x32 block at (32, 0) that starts above its row.

    A Cb palette block before the block above lets the lanes run ahead of the reconstruction, and
    a Cb block between the two luma blocks holds the block under test until the lanes are done
    with the block above. Its decode then falls inside the bottom row of the block above, after the
    beat of column 64, and its line read is answered while that block is still in flight, with the
    spare dropped. Only the last beat of the block above, which repeats the spare event, gives the
    corner: the row corner store has no spare of the row, because the left neighbour starts above it.
    """
    walker.policy = Policy(walker.rng)
    walker.config(1, 128, 4095, 4095)
    walker.targets = {(0, 15, 63): corner}
    walker.transform_block(0, 32, 0, 32, 32, ipr.MODE_DC, 0, 0)
    walker.targets = {}
    walker.transform_block(1, 0, 0, 8, 8, ipr.MODE_PALETTE, 0, 0)
    walker.transform_block(0, 64, 0, width, 16, ipr.MODE_DC, 0, 0)
    walker.transform_block(1, 32, 0, 4, 4, ipr.MODE_DC, 0, 0)
    walker.transform_block(0, 64, 16, 8, 8, ipr.MODE_PAETH, 0, 0)


def ramp(x, y, k):
    return 100 + 8 * x + y


def slope(x, y, k):
    return (7 * x + 3 * y) % 1024


def shallow(x, y, k):
    return x + 3 * y


def corner_bare_left(walker, plane, mode, angle):
    """A 4x4 block at (12, 40) whose left neighbour, the 4x4 DC block at (8, 40), has no
    availability bit, although the palette rows 32 to 39 above it are reconstructed.

    The corner (11, 39) lies in the 8x4 palette block at (8, 36), which also covers (12, 39).
    The left neighbour's own above row is AV1's fill of 511, so a row spare taken from its
    prepared edge is wrong.
    """
    walker.policy = Policy(walker.rng)
    walker.config(1, 4096, 4095, 4095)
    for x, y, w in ((0, 32, 16), (0, 36, 8), (8, 36, 8)):
        walker.directed_block(plane, x, y, w, 4, ipr.MODE_PALETTE, paint=ramp)
    walker.directed_block(plane, 8, 40, 4, 4, ipr.MODE_DC)
    walker.directed_block(plane, 12, 40, 4, 4, mode, angle, bits=(1, 1, 0, 0), paint=ramp)


def corner_late_above(walker, plane, mode, angle):
    """Blocks out of AV1's order: the 4x4 DC block at (8, 40) first, with no neighbour, then
    the 8x8 palette block above it at (8, 32), then a 4x4 block at (12, 40).

    The corner (11, 39) is reconstructed after the left neighbour was prepared, so a row spare
    that the left neighbour hands on never holds it.
    """
    walker.policy = Policy(walker.rng)
    walker.config(1, 4096, 4095, 4095)
    walker.directed_block(plane, 8, 40, 4, 4, ipr.MODE_DC)
    walker.directed_block(plane, 8, 32, 8, 8, ipr.MODE_PALETTE, paint=ramp)
    walker.directed_block(plane, 12, 40, 4, 4, mode, angle, bits=(1, 1, 0, 0), paint=ramp)


def corner_third_block(walker, plane, mode, angle, left_first):
    """An 8x8 block at (8, 8) whose corner lies in the 8x8 palette block at (0, 0), the first
    block of the tile, while its above neighbour, the 8x8 palette block at (8, 0), has no
    availability bit.

    The left neighbour, an 8x8 DC block at (0, 8), comes after the block above with no bit, or
    with ``left_first`` before it with its above row, which then holds the corner. Neither
    neighbour's prepared edge gives the corner in the first order, and the line spare of the
    block above does not in the second.
    """
    walker.policy = Policy(walker.rng)
    walker.config(1, 4096, 4095, 4095)
    walker.directed_block(plane, 0, 0, 8, 8, ipr.MODE_PALETTE, paint=ramp)
    if left_first:
        walker.directed_block(plane, 0, 8, 8, 8, ipr.MODE_DC, bits=(1, 0, 0, 0))
    walker.directed_block(plane, 8, 0, 8, 8, ipr.MODE_PALETTE, paint=ramp)
    if not left_first:
        walker.directed_block(plane, 0, 8, 8, 8, ipr.MODE_DC)
    walker.directed_block(plane, 8, 8, 8, 8, mode, angle, bits=(1, 1, 0, 0))


def corner_bare_above(walker, plane, mode, angle, size):
    """A block below a DC block at (64, 64) that must not set have_l, because its top-left
    (63, 63) is never reconstructed, and right of a palette block that holds the corner.

    With size 16 the palette blocks are a 64x16 block at (64, 48) and a 64x64 block at (0, 64),
    and a 16x16 block at (64, 80) with the below-left follows. With size 8 they shrink to a
    16x4 block at (64, 60) and an 8x16 block at (56, 64), and the block is 8x8 at (64, 72). The
    DC block's prepared left column repeats (64, 63), so a line spare taken from it is wrong.
    With size 8 the palette block on the left is painted darker than the one above, so that
    this wrong corner turns Paeth to another neighbour.
    """
    walker.policy = Policy(walker.rng)
    walker.config(1, 4096, 4095, 4095)
    if size == 16:
        palettes = ((64, 48, 64, 16, slope), (0, 64, 64, 64, slope))
    else:
        palettes = ((64, 60, 16, 4, slope), (56, 64, 8, 16, shallow))
    for x, y, w, h, paint in palettes:
        walker.directed_block(plane, x, y, w, h, ipr.MODE_PALETTE, paint=paint)
    walker.directed_block(plane, 64, 64, size, size, ipr.MODE_DC, bits=(1, 0, 1, 0))
    below_left = int(size == 16)
    walker.directed_block(plane, 64, 64 + size, size, size, mode, angle,
                          bits=(1, 1, 0, below_left), paint=slope)


def bright(x, y, k):
    return 400 + 8 * x + y


def corner_stored_line(walker, plane, mode):
    """Four 4x4 blocks at (x + 12, 40), for x of 0, 16, 32 and 48, whose corner (x + 11, 39)
    comes from the stored line spare of column x + 12, which the 8x4 palette block above at
    (x + 8, 36) wrote in spare B of its line word.

    A 4x4 palette block at (8, 300) then rewrites spare A of word 1 with tag 304 and the sample
    (7, 303) of the palette block at (4, 300), so that the two spares of that word differ in
    value and tag. Four 8x8 DC blocks at column 64 take every block above out of the table. Each
    block under test then comes right after a 4x4 DC block on the left at (x + 8, 40) without
    availability bits, whose row spare is invalid. It waits only for that block, which lies left
    of its column, so the line spare must be kept. A 4x4 DC block at (80, 0) between the second
    and third of these pairs puts the four blocks on the left into all four table slots. A
    filter-intra block under test shows its corner on the edge beats, while Paeth turns only
    for a large error.
    """
    walker.policy = Policy(walker.rng)
    walker.config(1, 4096, 4095, 4095)
    columns = (0, 16, 32, 48)
    for left in columns:
        for x in (left, left + 8):
            walker.directed_block(plane, x, 36, 8, 4, ipr.MODE_PALETTE, paint=ramp)
    for x in (4, 8):
        walker.directed_block(plane, x, 300, 4, 4, ipr.MODE_PALETTE, paint=bright)
    for x, y in ((64, 0), (72, 0), (64, 8), (72, 8)):
        walker.directed_block(plane, x, y, 8, 8, ipr.MODE_DC)
    for left in columns:
        if left == 32:
            walker.directed_block(plane, 80, 0, 4, 4, ipr.MODE_DC)
        walker.directed_block(plane, left + 8, 40, 4, 4, ipr.MODE_DC)
        walker.directed_block(plane, left + 12, 40, 4, 4, mode, bits=(1, 1, 0, 0), paint=ramp)


def corner_stored_row(walker):
    """A 4x4 Cr Paeth block at (256, 8) whose corner (255, 7) lies in a third block, the 4x4
    palette block at (252, 4), and comes from row corner store entry 50 with tag 256.

    The block above at (256, 4) is reconstructed before the corner block, while the left column
    still holds (7, 7) of an 8x8 palette block at (0, 0), so its line spare is valid with tag 8
    and wrong. The 4x4 DC block on the left at (252, 8) follows the corner block with its above
    row, and four luma blocks let it finish before the Paeth block reads the store.
    """
    walker.policy = Policy(walker.rng)
    walker.config(1, 4096, 4095, 4095)
    walker.directed_block(2, 0, 0, 8, 8, ipr.MODE_PALETTE, paint=slope)
    for x in (256, 252):
        walker.directed_block(2, x, 4, 4, 4, ipr.MODE_PALETTE, paint=slope)
    walker.directed_block(2, 252, 8, 4, 4, ipr.MODE_DC, bits=(1, 0, 0, 0))
    for x, y in ((64, 0), (72, 0), (64, 8), (72, 8)):
        walker.directed_block(0, x, y, 8, 8, ipr.MODE_DC)
    walker.directed_block(2, 256, 8, 4, 4, ipr.MODE_PAETH, bits=(1, 1, 0, 0))


def stale_spare_tiles(walker, blocks, corner, stale=100):
    """Two tiles over the same columns, each a list of (plane, x, y, w, h, mode, angle).

    The last block of the list is the block under test, at (x, y) with both neighbours. Its
    top-left sample is set to ``stale`` in the first tile and to ``corner`` in the second, so
    the line spare that the first tile leaves at column x with tag y holds the wrong value for
    the second tile.
    """
    first, second = blocks
    planes = {block[0] for block in second}
    column, row = second[-1][1:3]
    walker.policy = Policy(walker.rng)
    for tile, value in ((first, stale), (second, corner)):
        walker.config(1, 128, 4095, 4095)
        walker.targets = {(plane, row - 1, column - 1): value for plane in planes}
        for plane, x, y, w, h, mode, angle in tile:
            walker.transform_block(plane, x, y, w, h, mode, angle, 0)
        walker.targets = {}


def stale_left_last(walker, planes):
    """A 4x4 Paeth block at (28, 8) below a 32x8 block at (0, 0), right behind its left
    neighbour, a 4x4 block at (24, 8).

    The first tile leaves the line spare of column 28 (spare B of word 3) with tag 8 from a 4x8
    block at (28, 0). In the second tile the block above starts at column 0, so nothing of it
    writes that spare, and its beat of columns 28 to 31 is its last. The left neighbour waits
    for the block above, because its AboveRow[3] is (27, 7). With both chroma planes the Cr
    blocks come in between, so the left neighbour is done before the block reads its pair.
    """
    first = [(16, 0, 8, 8, ipr.MODE_DC, 0), (24, 0, 4, 8, ipr.MODE_DC, 0),
             (28, 0, 4, 8, ipr.MODE_DC, 0)]
    second = [(0, 0, 32, 8, ipr.MODE_DC, 0), (24, 8, 4, 4, ipr.MODE_DC, 0),
              (28, 8, 4, 4, ipr.MODE_PAETH, 0)]
    stale_spare_tiles(walker, [[(plane,) + block for block in tile for plane in planes]
                               for tile in (first, second)], 900)


def stale_left_done(walker):
    """An 8x8 D135 block at (16, 16) whose left neighbour, the 8x8 block at (8, 16), is
    followed by two more 8x8 blocks, as in a 32x32 block split HORZ_B.

    The block above is 32x16 at (0, 0), and the first tile leaves the spare of column 16 (spare
    A of word 2) with tag 16 from a 16x16 block at (16, 0).
    """
    first = [(0, 0, 16, 16, ipr.MODE_DC, 0), (16, 0, 16, 16, ipr.MODE_DC, 0)]
    second = [(0, 0, 32, 16, ipr.MODE_DC, 0), (0, 16, 8, 8, ipr.MODE_DC, 0),
              (8, 16, 8, 8, ipr.MODE_DC, 0), (0, 24, 8, 8, ipr.MODE_DC, 0),
              (8, 24, 8, 8, ipr.MODE_DC, 0), (16, 16, 8, 8, ipr.MODE_D135, 0)]
    stale_spare_tiles(walker, [[(0,) + block for block in tile] for tile in (first, second)],
                      800)


def stale_left_above(walker, planes, height, mode, angle):
    """A block at (8, height), at most 8x8, below a block of 8 x height at (8, 0), whose left
    neighbour is an 8x32 block at (0, 0) that starts above its row.

    The block above starts in the column, so its bottom-left beat writes the line spare of
    column 8 with tag ``height``. The block under test reads its line pair while the block
    above is in flight and gets the first tile's spare with the same tag, which that beat must
    replace whether it comes before or after the read.
    """
    first = [(0, 0, 8, 32, ipr.MODE_DC, 0), (8, 0, 8, height, ipr.MODE_DC, 0)]
    second = first + [(8, height, 8, min(height, 8), mode, angle)]
    stale_spare_tiles(walker, [[(plane,) + block for block in tile for plane in planes]
                               for tile in (first, second)], 1000 - height)


def cfl_late_cr(walker, early):
    """Two CfL groups of four 8x8 capture palette luma blocks, the first at (0, 64) and the
    second at (16, 64), with the Cr block of the first group sent after ``early`` luma blocks
    of the second.

    The Cr block reads the first group's AC buffer, so it must take that group's average while
    the second group's sums are being formed or are already complete.
    """
    walker.policy = Policy(walker.rng)
    walker.config(1, 4096, 4095, 4095)
    offsets = ((0, 0), (8, 0), (0, 8), (8, 8))

    def luma(base, column, blocks):
        for dx, dy in blocks:
            def paint(x, y, k, dx=dx, dy=dy):
                return base + (13 * k + 5 * dx + 3 * dy) % 120
            walker.directed_block(0, column + dx, 64 + dy, 8, 8, ipr.MODE_PALETTE, paint=paint,
                                  cfl_count=8, capture=1)

    luma(300, 0, offsets)
    walker.directed_block(1, 0, 32, 8, 8, ipr.MODE_CFL, alpha=9, cfl_count=8)
    luma(600, 16, offsets[:early])
    walker.directed_block(2, 0, 32, 8, 8, ipr.MODE_CFL, alpha=-11, cfl_count=8)
    luma(600, 16, offsets[early:])
    walker.directed_block(1, 8, 32, 8, 8, ipr.MODE_CFL, alpha=5, cfl_count=8)
    walker.directed_block(2, 8, 32, 8, 8, ipr.MODE_CFL, alpha=-7, cfl_count=8)


def far_above_tile(walker, mode):
    """A 32x32 block at (0, 64) whose above neighbour, the 32x32 block at (0, 32), came before a
    32x32 block at (32, 0) that is still in flight.

    The block at (32, 0) lies in the columns of the last block's above row and ends 32 rows
    above that row, so the last block must follow it without a bubble. The stream is out of
    AV1's order, since (0, 32) comes before (32, 0). Two chroma blocks in between move the table
    slot that the block at (32, 0) takes by one from tile to tile, and the last block enters the
    table only once its above neighbour has left.
    """
    walker.policy = Policy(walker.rng)
    walker.config(1, 64, 4095, 4095)
    walker.transform_block(0, 0, 32, 32, 32, ipr.MODE_DC, 0, 0)
    for plane in (1, 2):
        walker.transform_block(plane, 0, 0, 16, 16, ipr.MODE_DC, 0, 0)
    walker.transform_block(0, 32, 0, 32, 32, ipr.MODE_DC, 0, 0)
    walker.transform_block(0, 0, 64, 32, 32, mode, 0, 0)


def row_spare_before_last(walker):
    """A 32x32 Paeth block at (32, 32), the bottom-right block of a HORZ_B partition of a
    64x64 block.

    The block above starts at column 0, so the corner comes from the row spare of the 16x16
    block at (16, 32). The bottom-left coding block is a palette block of four 16x16 transform
    blocks, and its palette chroma blocks need no producer, so the Paeth block is prepared while
    the last of them, at (16, 48), is still reconstructed. The last beat of that block starts in
    column 16 and gives no spare event for column 32.
    """
    walker.policy = Policy(walker.rng)
    walker.config(1, 128, 4095, 4095)
    walker.targets = {(0, 31, 31): 900}
    walker.transform_block(0, 0, 0, 64, 32, ipr.MODE_DC, 0, 0)
    walker.targets = {}
    for plane in (1, 2):
        walker.transform_block(plane, 0, 0, 32, 16, ipr.MODE_DC, 0, 0)
    for row, col in ((32, 0), (32, 16), (48, 0), (48, 16)):
        walker.transform_block(0, col, row, 16, 16, ipr.MODE_PALETTE, 0, 0)
    for plane in (1, 2):
        walker.transform_block(plane, 0, 16, 16, 16, ipr.MODE_PALETTE, 0, 0)
    walker.transform_block(0, 32, 32, 32, 32, ipr.MODE_PAETH, 0, 0)
    for plane in (1, 2):
        walker.transform_block(plane, 16, 16, 16, 16, ipr.MODE_DC, 0, 0)


def line_spare_above_right(walker):
    """A 16x16 Paeth block at (32, 16) that waits only for its above-right block at (48, 0).

    Its left neighbour, the 16x32 block at (16, 0), starts above its row, so its corner comes
    from the line spare that the block above, at (32, 0), wrote a coding block earlier. The
    block at (48, 0) and its chroma blocks are palette blocks, which need no producer, so the
    Paeth block reads that spare while (48, 0) is still reconstructed.
    """
    walker.policy = Policy(walker.rng)
    walker.config(1, 64, 4095, 4095)
    walker.targets = {(0, 15, 31): 900}
    for col in (0, 16):
        walker.transform_block(0, col, 0, 16, 32, ipr.MODE_DC, 0, 0)
        for plane in (1, 2):
            walker.transform_block(plane, col // 2, 0, 8, 16, ipr.MODE_DC, 0, 0)
    walker.targets = {}
    for col, mode in ((32, ipr.MODE_DC), (48, ipr.MODE_PALETTE)):
        for plane in (0, 1, 2):
            scale = 1 if plane == 0 else 2
            walker.transform_block(plane, col // scale, 0, 16 // scale, 16 // scale, mode, 0, 0)
    walker.transform_block(0, 32, 16, 16, 16, ipr.MODE_PAETH, 0, 0)
    for plane in (1, 2):
        walker.transform_block(plane, 16, 8, 8, 8, ipr.MODE_DC, 0, 0)


def line_event_twice(walker):
    """A 16x32 block at (16, 32) in H with angle delta -2, below the 16x32 block at (16, 0) of the
    same 16x64 coding block, at the bottom edge of a frame 40 columns wide.

    The first beat of the bottom row of the block above writes the corner through its line event,
    and its last beat must not write it again. A second write runs the corner filter once more and
    takes the loop gap of this block from 11 to 12 cycles.
    """
    walker.policy = Policy(walker.rng)
    walker.config(1, 40, 39, 63)
    walker.transform_block(0, 0, 0, 16, 64, ipr.MODE_D67, -2, 0)
    for plane in (1, 2):
        walker.transform_block(plane, 0, 0, 8, 32, ipr.MODE_H, -2, 0)
    for row in (0, 32):
        walker.transform_block(0, 16, row, 16, 32, ipr.MODE_H, -2, 0)
    for plane in (1, 2):
        walker.transform_block(plane, 8, 0, 8, 32, ipr.MODE_D203, 3, 0)


def narrow_pair(walker, row, col, blocks):
    """Luma blocks of one area 8 samples wide, then its Cb and Cr blocks.

    AV1 codes the chroma of luma blocks 4 samples wide with the second block of each such
    area, so a chroma block covers the whole area and is itself 4 samples wide.
    """
    rng = walker.rng
    height = max(top + h for top, _, _, h in blocks) - row
    cfl = rng.random() < 0.25
    if cfl:
        uv_mode, uv_angle = ipr.MODE_CFL, 0
    else:
        uv_mode = rng.choice(LUMA_MODES)
        uv_angle = random_angle(rng, uv_mode)
    alphas = (random_alpha(rng), random_alpha(rng)) if cfl else (0, 0)
    filt_type_uv = walker.filter_type(1, row, col)

    for top, left, w, h in blocks:
        mode = rng.choice(LUMA_MODES)
        angle = random_angle(rng, mode)
        filt_type = walker.filter_type(0, top, left)
        for r in range(top >> 2, (top + h) >> 2):
            walker.modes[0][(r, left >> 2)] = mode
        tx_h = h // 2 if h > 4 and rng.random() < 0.4 else h
        for ty in range(0, h, tx_h):
            walker.transform_block(0, left, top + ty, w, tx_h, mode, angle, filt_type,
                                   capture=int(cfl), cfl_w=4, cfl_h=height // 2)

    for r in range(row >> 2, (row + height) >> 2):
        for c in range(col >> 2, (col + 8) >> 2):
            walker.modes[1][(r, c)] = ipr.MODE_DC if cfl else uv_mode
    for plane, alpha in zip((1, 2), alphas):
        walker.transform_block(plane, col // 2, row // 2, 4, height // 2, uv_mode, uv_angle,
                               filt_type_uv, alpha=alpha, cfl_w=4, cfl_h=height // 2)


def narrow_area(walker, row, col, size):
    """Areas of 16x16 in AV1's order, each of four 4x16 blocks, or of 8x8 areas of two 4x8 or
    four 4x4 blocks."""
    if row > walker.max_y or col > walker.max_x:
        return
    if size > 16:
        half = size // 2
        for r, c in ((0, 0), (0, half), (half, 0), (half, half)):
            narrow_area(walker, row + r, col + c, half)
        return
    rng = walker.rng
    if rng.random() < 0.3:
        for left in (col, col + 8):
            narrow_pair(walker, row, left, [(row, left, 4, 16), (row, left + 4, 4, 16)])
        return
    for top, left in ((row, col), (row, col + 8), (row + 8, col), (row + 8, col + 8)):
        if rng.random() < 0.5:
            blocks = [(top, left, 4, 8), (top, left + 4, 4, 8)]
        else:
            blocks = [(top, left, 4, 4), (top, left + 4, 4, 4), (top + 4, left, 4, 4),
                      (top + 4, left + 4, 4, 4)]
        narrow_pair(walker, top, left, blocks)


def case_mixed(root):
    walker = Walker(1029)
    policy = MixedPolicy(walker.rng)
    walker.policy = policy

    def cfl(width, height):
        return dict(uv_mode=ipr.MODE_CFL, alpha_cb=random_alpha(walker.rng),
                    alpha_cr=random_alpha(walker.rng), cfl_extent=(width, height))

    # 10-bit tile of 128x128 superblocks, 192 x 56: four 16x64 blocks across the bottom
    # edge, then two 64x64 zone-3 blocks whose filtered left edges reach LeftCol[119],
    # three blocks apart so that each edge bank takes one
    policy.plan = {(0, 0, 128): SPLIT, (0, 0, 64): VERT_4, (0, 64, 64): NONE,
                   (0, 128, 128): SPLIT, (0, 128, 64): NONE}
    policy.overrides = {(0, 0): dict(depth=0),
                        (0, 16): dict(mode=ipr.MODE_D113, angle=-1, depth=1,
                                      uv_mode=ipr.MODE_D135, uv_angle=0),
                        (0, 32): dict(mode=ipr.MODE_D203, angle=-1, depth=2,
                                      uv_mode=ipr.MODE_D203, uv_angle=2),
                        (0, 48): dict(mode=ipr.MODE_DC, angle=0, depth=0, uv_mode=ipr.MODE_DC,
                                      uv_angle=0),
                        (0, 64): dict(mode=ipr.MODE_D203, angle=3, depth=0),
                        (0, 128): dict(mode=ipr.MODE_H, angle=2, depth=0)}
    walker.config(1, 192, 191, 55)
    for sb_col in (0, 128):
        walker.superblock(0, sb_col, 128)

    # 8-bit tile, 96 x 40: 64x16 blocks, then a 32x64 block across the bottom edge
    policy.plan = {(0, 0, 64): HORZ_4, (0, 64, 64): VERT}
    policy.overrides = {(0, 0): dict(depth=0), (16, 0): dict(depth=1), (32, 0): dict(depth=0),
                        (0, 64): dict(depth=0)}
    walker.config(0, 96, 95, 39)
    for sb_col in (0, 64):
        walker.superblock(0, sb_col, 64)

    # 10-bit tile without the edge filter, 64 x 32: a 64x32 block
    policy.plan = {(0, 0, 64): HORZ}
    policy.overrides = {(0, 0): dict(depth=0)}
    policy.filt_en = 0
    walker.config(1, 64, 63, 31)
    walker.superblock(0, 0, 64)

    # 8-bit tile, 72 x 56, of small blocks, with both frame edges inside coding blocks and
    # DC blocks across the bottom edge
    dc = dict(mode=ipr.MODE_DC, angle=0, uv_mode=ipr.MODE_DC, uv_angle=0, depth=0)
    policy.plan = {(0, 0, 32): HORZ, (0, 32, 32): VERT, (32, 0, 32): VERT, (32, 32, 32): HORZ,
                   (0, 64, 32): VERT, (32, 64, 32): SPLIT, (32, 64, 16): VERT}
    policy.overrides = {(0, 0): cfl(10, 4), (16, 0): cfl(14, 6),
                        (0, 32): cfl(8, 10), (0, 48): cfl(6, 12), (32, 16): dc, (48, 32): dc,
                        (32, 32): dict(uv_mode=ipr.MODE_D157, uv_angle=-2),
                        (0, 64): dict(depth=0),
                        (32, 64): dict(mode=ipr.MODE_D157, angle=2, uv_mode=ipr.MODE_D203,
                                       uv_angle=1)}
    policy.filt_en = 1
    walker.config(0, 72, 71, 55)
    for sb_col in (0, 64):
        walker.superblock(0, sb_col, 64)

    # 10-bit tile, 96 x 56: 8x32 and 32x8 blocks, then 8x8 blocks that take the modes and
    # angles not yet seen
    policy.plan = {(0, 0, 32): VERT_4, (0, 32, 32): HORZ_4, (32, 0, 16): HORZ}
    policy.overrides = {(0, 0): cfl(2, 14), (0, 8): cfl(4, 16), (0, 16): cfl(4, 8),
                        (0, 32): cfl(16, 2), (8, 32): cfl(12, 4),
                        (32, 0): dict(mode=ipr.MODE_FILTER_INTRA, uv_mode=ipr.MODE_PALETTE),
                        (40, 0): dict(mode=ipr.MODE_PALETTE)}
    policy.smallest = True
    policy.cfl_rate = policy.palette_rate = policy.filter_intra_rate = policy.lossless_rate = 0
    walker.config(1, 96, 95, 55)
    for sb_col in (0, 64):
        walker.superblock(0, sb_col, 64)
    return finish(walker, "mixed", root)


def case_workload(root):
    walker = Walker(2001)
    walker.policy = WorkloadPolicy(walker.rng)

    # tile (0, 0) of the 7,680 x 4,320 frame, limits clipped to 4,095
    walker.config(1, 3840, 4095, 4095)
    for sb_col in (0, 64):
        walker.superblock(0, sb_col, 64)

    # tile (1, 1), which ends at the frame's right and bottom edges
    walker.config(1, 3840, 3839, 2159)
    walker.superblock(0, 0, 64)
    return finish(walker, "workload", root)


def case_stress(root):
    walker = Walker(3001)
    walker.policy = StressPolicy(walker.rng)
    walker.config(1, 4096, 4095, 4095)
    walker.stop_at = 40 * 96
    for sb_col in range(0, 256, 64):
        walker.superblock(0, sb_col, 64)
    return finish(walker, "stress", root)


def case_latency(root):
    walker = Walker(4036)
    walker.policy = LatencyPolicy(walker.rng)
    walker.config(1, 512, 4095, 4095)
    walker.stop_at = 4500
    for sb_row in (0, 64):
        for sb_col in range(0, 512, 64):
            walker.superblock(sb_row, sb_col, 64)
    return finish(walker, "latency", root)


def case_ext(root):
    walker = Walker(5002)
    walker.policy = ExtPolicy(walker.rng)

    # 10-bit tile that ends with a 64x64 coding block, so a 32x32 Cr block is last
    walker.config(1, 4096, 4095, 4095)
    walker.stop_at = 1000
    walker.superblock(0, 0, 64)
    walker.stop_at = None
    walker.coding_block(0, 64, 64, 64,
                        Choice(mode=ipr.MODE_SMOOTH, uv_mode=ipr.MODE_D157, uv_angle=-2))

    # 8-bit tile that starts with an independent 64x64 V block
    walker.config(0, 4096, 4095, 4095)
    walker.coding_block(0, 0, 64, 64, Choice(mode=ipr.MODE_V, uv_mode=ipr.MODE_PAETH))
    walker.stop_at = walker.output_beats + 900
    walker.superblock(0, 64, 64)
    walker.stop_at = None

    far_corner_region(walker)
    narrow_tile_smooth(walker)
    return finish(walker, "ext", root)


def case_corner(root):
    walker = Walker(8001)
    stale_line_spare(walker)
    tall_left_spare(walker)
    late_line_event(walker, 64, 900)

    # corners that no neighbour's prepared edge holds
    corner_bare_left(walker, 0, ipr.MODE_FILTER_INTRA, 0)
    corner_bare_left(walker, 0, ipr.MODE_PAETH, 0)
    corner_bare_left(walker, 1, ipr.MODE_D135, 2)
    corner_late_above(walker, 0, ipr.MODE_FILTER_INTRA, 0)
    corner_late_above(walker, 1, ipr.MODE_PAETH, 0)
    corner_late_above(walker, 0, ipr.MODE_D203, -2)
    corner_third_block(walker, 0, ipr.MODE_PAETH, 0, False)
    corner_third_block(walker, 1, ipr.MODE_D135, -1, True)
    corner_bare_above(walker, 0, ipr.MODE_FILTER_INTRA, 0, 16)
    corner_bare_above(walker, 2, ipr.MODE_PAETH, 0, 8)
    corner_bare_above(walker, 0, ipr.MODE_D135, 1, 8)

    # corners that only a stored spare holds
    corner_stored_line(walker, 0, ipr.MODE_PAETH)
    corner_stored_line(walker, 1, ipr.MODE_FILTER_INTRA)
    corner_stored_row(walker)
    return finish(walker, "corner", root)


def case_stale(root):
    walker = Walker(8101)
    stale_left_last(walker, (0,))
    stale_left_done(walker)
    for height in (4, 16):
        stale_left_above(walker, (0,), height, ipr.MODE_PAETH, 0)
    stale_left_last(walker, (1,))
    stale_left_last(walker, (1, 2))
    stale_left_above(walker, (1,), 16, ipr.MODE_D157, -1)
    for height in (8, 16):
        stale_left_above(walker, (1, 2), height, ipr.MODE_D157, -1)
    for early in (4, 2):
        cfl_late_cr(walker, early)
    return finish(walker, "stale", root)


def case_far_above(root):
    walker = Walker(8201)
    for mode in (ipr.MODE_DC, ipr.MODE_V, ipr.MODE_SMOOTH, ipr.MODE_PAETH):
        far_above_tile(walker, mode)
    return finish(walker, "far_above", root)


def case_line_spare(root):
    walker = Walker(8301)
    row_spare_before_last(walker)
    line_spare_above_right(walker)
    line_event_twice(walker)
    return finish(walker, "line_spare", root)


def case_narrow(root):
    walker = Walker(9001)

    # 10-bit tile of 128 x 80 in 64x64 superblocks
    walker.config(1, 128, 127, 79)
    for sb_row in (0, 64):
        for sb_col in (0, 64):
            narrow_area(walker, sb_row, sb_col, 64)
    return finish(walker, "narrow", root)


def modes_case(name, seed, bd10, right_edge, root):
    walker = Walker(seed)
    queues = ([], [])

    # 1080p bottom-right superblock: a 64x64 transform across the bottom edge and, at a
    # right edge of 1,911, across the right edge too. The stream starts at this
    # superblock, so nothing left of it or above it counts as available.
    walker.policy = PlanPolicy(walker.rng, {(1024, 1856, 64): NONE}, {(1024, 1856): 0},
                               queues=queues)
    walker.config(bd10, 1920, right_edge, 1079)
    walker.superblock(1024, 1856, 64)

    # 128x128 superblocks in a tile 24 rows high and 184 columns wide: a 64x32 block, a
    # 32x32 CfL block cut by the bottom edge, 32x8 blocks, small blocks, and a CfL block
    # cut by both edges
    plan = {(0, 0, 128): SPLIT, (0, 0, 64): HORZ, (0, 64, 64): SPLIT, (0, 64, 32): NONE,
            (0, 96, 32): HORZ_4, (0, 128, 128): SPLIT, (0, 128, 64): SPLIT,
            (0, 128, 32): SPLIT, (0, 128, 16): HORZ, (0, 144, 16): VERT, (0, 160, 32): NONE}
    depths = {(0, 0): 0, (0, 64): 2, (0, 96): 0, (8, 96): 1, (16, 96): 0, (0, 128): 0,
              (8, 128): 1, (0, 144): 0, (0, 152): 1, (0, 160): 2}
    walker.policy = PlanPolicy(walker.rng, plan, depths, cfl_rate=1.0, queues=queues)
    walker.policy.filt_en = 0
    walker.config(bd10, 184, 183, 23)
    for sb_col in (0, 128):
        walker.superblock(0, sb_col, 128)

    # tile at the frame's right edge, 24 columns wide and 96 rows high: a 32x64 block
    # across the edge, then 8x32 blocks
    plan = {(0, 0, 64): VERT, (64, 0, 64): SPLIT, (64, 0, 32): VERT_4}
    depths = {(0, 0): 0, (64, 0): 0, (64, 8): 1, (64, 16): 0}
    walker.policy = PlanPolicy(walker.rng, plan, depths, queues=queues)
    walker.config(bd10, 24, 23, 95)
    for sb_row in (0, 64):
        walker.superblock(sb_row, 0, 64)

    # 64x16 or 16x64 coding blocks at a frame edge 40 samples in
    if bd10:
        plan = {(0, 0, 64): VERT_4}
        walker.config(bd10, 40, 39, 63)
    else:
        plan = {(0, 0, 64): HORZ_4}
        walker.config(bd10, 64, 63, 39)
    depths = {(0, 0): 0, (16, 0): 1, (32, 0): 2, (0, 16): 1, (0, 32): 2}
    walker.policy = PlanPolicy(walker.rng, plan, depths, queues=queues)
    walker.superblock(0, 0, 64)

    # small blocks with the modes and angles that neither plane has had yet
    walker.policy = PlanPolicy(walker.rng, {}, {}, cfl_rate=0.0)
    missing = [combo for combo in walker.policy.combos
               if combo not in walker.luma_combos | walker.chroma_combos]
    walker.rng.shuffle(missing)
    walker.policy.luma_queue = missing[0::2]
    walker.policy.chroma_queue = missing[1::2]
    walker.policy.depths = {}
    walker.config(bd10, 64, 4095, 4095)
    walker.stop_at = walker.output_beats + 24 * len(walker.policy.luma_queue)
    for sb_col in (0, 64):
        walker.superblock(0, sb_col, 64)
    walker.stop_at = None

    # The 128x128 superblock alone takes 6,144 beats, so only the 10-bit case has it.
    if bd10:
        left_column_superblocks(walker, bd10)
    corner_pairs(walker, bd10)

    # CfL blocks whose coded extent stops at 2, 6, 10 or 14 chroma samples, next in the
    # decode order of the last tile
    rng = walker.rng
    if bd10:
        walker.coding_block(16, 16, 16, 16, Choice(
            mode=ipr.MODE_D203, angle=1, depth=2, uv_mode=ipr.MODE_CFL,
            alpha_cb=random_alpha(rng), alpha_cr=random_alpha(rng), cfl_extent=(2, 6)))
        walker.coding_block(0, 32, 32, 32, Choice(
            mode=ipr.MODE_D157, angle=-2, depth=2, uv_mode=ipr.MODE_CFL,
            alpha_cb=random_alpha(rng), alpha_cr=random_alpha(rng), cfl_extent=(14, 10)))
    else:
        walker.coding_block(16, 16, 8, 8, Choice(
            mode=ipr.MODE_D203, angle=-2, depth=1, uv_mode=ipr.MODE_CFL,
            alpha_cb=random_alpha(rng), alpha_cr=random_alpha(rng), cfl_extent=(2, 2)))
    return finish(walker, name, root)


def case_modes8(root):
    return modes_case("modes8", 6001, 0, 1919, root)


def case_modes10(root):
    return modes_case("modes10", 7001, 1, 1911, root)


CASES = {
    "mixed": case_mixed,
    "workload": case_workload,
    "stress": case_stress,
    "latency": case_latency,
    "modes8": case_modes8,
    "modes10": case_modes10,
    "ext": case_ext,
    "corner": case_corner,
    "stale": case_stale,
    "narrow": case_narrow,
    "far_above": case_far_above,
    "line_spare": case_line_spare,
}


def main(argv):
    root = os.path.join("tests", "cases")
    names = argv[1:] or list(CASES)
    for name in names:
        CASES[name](root)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
