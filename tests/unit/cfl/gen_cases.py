#!/usr/bin/env python3
"""Write the CfL unit cases: luma groups on the reconstruction bus and the expected CfL beats.

Each case is one stream of 64-bit words in $readmemh format. A group is the capture luma of one
CfL chroma block, split into transform blocks in AV1's order and cut at a frame edge where the
case asks for it, followed by its Cb and Cr blocks. In the order case the Cr block follows the
next group's luma instead. The expected beats come from the reference model's cfl_luma and
cfl_predict.

Stream words (the first word holds the number of words after it):

==================================== ======================================================
word                                 meaning
==================================== ======================================================
{1, 44'd0, beats[15:0]}              a block on the reconstruction bus, then its descriptor
                                     and one data word a beat (lane l in [10l+9:10l])
{2, bd10 at 56, start[47:32],        a CfL block, then its descriptor and its expected beats;
rbuf at 28, abandon at 27,           start 0 is a start as early as the unit is idle, else
dc[25:16], beats[15:0]}              that many cycles after its luma is complete
{3, 12'd0, idle[31:16],              a reset of that many cycles, after that many idle cycles
cycles[15:0]}
==================================== ======================================================
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..",
                                "model"))
import ipr_model as model  # noqa: E402

LANES = 4
PLANE_Y = 0
PLANE_CB = 1
PLANE_CR = 2

# luma areas of a CfL group (chroma block twice smaller) and AV1's transform sizes
AREAS = [(8, 8), (16, 16), (32, 32), (16, 8), (8, 16), (32, 16), (16, 32), (32, 8), (8, 32)]
TX_SIZES = [(4, 4), (8, 8), (16, 16), (32, 32), (4, 8), (8, 4), (8, 16), (16, 8), (16, 32),
            (32, 16), (4, 16), (16, 4), (8, 32), (32, 8)]


def log2(value):
    return value.bit_length() - 1


def descriptor(plane, x, y, w, h, mode, alpha, cfl_w, cfl_h, capture):
    word = plane << 61
    word |= (x & 0xFFF) << 49
    word |= (y & 0xFFF) << 37
    word |= (log2(w) - 2) << 34
    word |= (log2(h) - 2) << 31
    word |= mode << 27
    word |= (alpha & 0x3F) << 12
    word |= (cfl_w - 1) << 8
    word |= (cfl_h - 1) << 4
    word |= capture << 3
    return word


def beat_word(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= sample << (10 * lane)
    return word


class Stream:
    def __init__(self):
        self.words = []
        self.groups = 0

    def block(self, desc, rows):
        beats = [beat_word(row[col:col + LANES]) for row in rows
                 for col in range(0, len(row), LANES)]
        self.words.append((1 << 60) | len(beats))
        self.words.append(desc)
        self.words.extend(beats)

    def cfl(self, desc, pred, dc, bd10, rbuf, start, abandon=False):
        beats = [] if abandon else [beat_word(row[col:col + LANES]) for row in pred
                                    for col in range(0, len(row), LANES)]
        self.words.append((2 << 60) | (bd10 << 56) | (start << 32) | (rbuf << 28)
                          | (int(abandon) << 27) | (dc << 16) | len(beats))
        self.words.append(desc)
        self.words.extend(beats)

    def reset(self, cycles, idle):
        self.words.append((3 << 60) | (idle << 16) | cycles)
        self.groups = 0

    def write(self, path):
        with open(path, "w") as out:
            out.write("%016x\n" % len(self.words))
            for word in self.words:
                out.write("%016x\n" % word)


def luma_area(rng, wa, ha, bitdepth, pattern):
    top = (1 << bitdepth) - 1
    if pattern == "flat":
        level = rng.randint(0, top)
        return [[level] * wa for _ in range(ha)]
    if pattern == "extreme":
        return [[rng.choice((0, top)) for _ in range(wa)] for _ in range(ha)]
    if pattern == "max":
        return [[top] * wa for _ in range(ha)]
    if pattern == "ramp":
        step = rng.randint(1, 24)
        base = rng.randint(0, top)
        return [[min(top, (base + step * (r + c)) % (top + 1)) for c in range(wa)]
                for r in range(ha)]
    return [[rng.randint(0, top) for _ in range(wa)] for _ in range(ha)]


def tx_order(wa, ha, tw, th, order):
    blocks = [(bx, by) for by in range(0, ha, th) for bx in range(0, wa, tw)]
    if order == "z" and tw == th and wa == ha:
        def z_key(pos):
            bx, by = pos[0] // tw, pos[1] // th
            key = 0
            for bit in range(6):
                key |= ((bx >> bit) & 1) << (2 * bit)
                key |= ((by >> bit) & 1) << (2 * bit + 1)
            return key
        blocks.sort(key=z_key)
    return blocks


def group(stream, rng, wa, ha, tw, th, bitdepth, cut_x=None, cut_y=None, order="raster",
          pattern="random", start_cb=0, start_cr=0, alphas=None, dcs=None, origin=None,
          abandon=False, partial=None, before_cb=None, hold_cr=False):
    """One CfL group and its Cb and Cr blocks, written into stream.

    before_cb is called between the luma and the Cb block. With hold_cr the Cr block is not
    written but returned as a function that writes it later.
    """
    if origin is None:
        origin = (rng.randrange(0, 128 // wa) * wa, rng.randrange(0, 128 // ha) * ha)
    x0, y0 = origin
    luma = luma_area(rng, wa, ha, bitdepth, pattern)
    coded = [(bx, by) for bx, by in tx_order(wa, ha, tw, th, order)
             if (cut_x is None or bx < cut_x) and (cut_y is None or by < cut_y)]
    luma_w = max(bx + tw for bx, _ in coded)
    luma_h = max(by + th for _, by in coded)
    w, h = wa // 2, ha // 2
    cfl_w, cfl_h = luma_w // 2, luma_h // 2
    if partial is not None:
        coded = coded[:partial]
    for bx, by in coded:
        rows = [luma[by + r][bx:bx + tw] for r in range(th)]
        stream.block(descriptor(PLANE_Y, x0 + bx, y0 + by, tw, th, rng.randint(0, 12), 0,
                                cfl_w, cfl_h, 1), rows)
    if partial is not None and not abandon:
        return
    values = model.cfl_luma(lambda r, c: luma[r][c], w, h, cfl_w, cfl_h)
    rbuf = stream.groups & 1
    stream.groups += 1
    chroma = []
    for index, plane in enumerate((PLANE_CB, PLANE_CR)):
        alpha = alphas[index] if alphas else rng.randint(-16, 16)
        dc = dcs[index] if dcs else rng.randint(0, (1 << bitdepth) - 1)
        pred = model.cfl_predict(dc, values, w, h, alpha, bitdepth)
        start = start_cb if plane == PLANE_CB else start_cr
        desc = descriptor(plane, x0 // 2, y0 // 2, w, h, model.MODE_CFL, alpha, cfl_w, cfl_h, 0)
        chroma.append((desc, pred, dc, start))
        if abandon:
            break

    def write_cb():
        desc, pred, dc, start = chroma[0]
        stream.cfl(desc, pred, dc, int(bitdepth == 10), rbuf, start, abandon)

    def write_cr():
        desc, pred, dc, start = chroma[1]
        stream.cfl(desc, pred, dc, int(bitdepth == 10), rbuf, start)

    if before_cb is not None:
        before_cb()
    write_cb()
    if abandon:
        return None
    if hold_cr:
        return write_cr
    write_cr()
    return None


def other_block(stream, rng, bitdepth):
    """A luma block without capture or a chroma block of another mode, which the unit ignores."""
    plane = rng.choice((PLANE_Y, PLANE_CB, PLANE_CR))
    w, h = rng.choice(((4, 4), (8, 8), (16, 4), (8, 16), (32, 32)))
    mode = rng.randint(0, 12)
    rows = [[rng.randint(0, (1 << bitdepth) - 1) for _ in range(w)] for _ in range(h)]
    stream.block(descriptor(plane, rng.randrange(0, 64, 4), rng.randrange(0, 64, 4), w, h, mode,
                            rng.randint(-16, 16), rng.randint(1, 16), rng.randint(1, 16), 0),
                 rows)


def tx_splits(wa, ha):
    return [(tw, th) for tw, th in TX_SIZES if tw <= wa and th <= ha]


def case_splits(rng):
    stream = Stream()
    for wa, ha in AREAS:
        for tw, th in tx_splits(wa, ha):
            for order in ("raster", "z"):
                if order == "z" and not (tw == th and wa == ha and wa > tw):
                    continue
                group(stream, rng, wa, ha, tw, th, 10, order=order)
    return stream


def case_edges(rng):
    stream = Stream()
    for wa, ha in AREAS:
        for tw, th in tx_splits(wa, ha):
            # frame edges fall on multiples of 8 luma samples in AV1 4:2:0
            cuts_x = [None] + list(range(8, wa, 8))
            cuts_y = [None] + list(range(8, ha, 8))
            for cut_x in cuts_x:
                for cut_y in cuts_y:
                    if cut_x is None and cut_y is None:
                        continue
                    group(stream, rng, wa, ha, tw, th, 10, cut_x, cut_y,
                          pattern=rng.choice(("random", "ramp", "extreme")))
    # Cuts on multiples of 4 give odd coded extents, which AV1 never signals but the
    # descriptor can; they reach every replication slot of a buffer word.
    for wa, ha in ((16, 16), (32, 32), (32, 16), (16, 32), (8, 8)):
        for cut_x in range(4, wa, 4):
            for cut_y in (None, 4, ha - 4):
                group(stream, rng, wa, ha, 4, 4, 10, cut_x, cut_y)
    return stream


def case_bits(rng):
    stream = Stream()
    for bitdepth in (8, 10):
        top = (1 << bitdepth) - 1
        for wa, ha in AREAS:
            tw, th = rng.choice(tx_splits(wa, ha))
            for alphas, dcs, pattern in (((16, -16), (top, 0), "extreme"),
                                         ((-16, 16), (top, 0), "extreme"),
                                         ((0, 1), (rng.randint(0, top), 0), "random"),
                                         ((-1, 15), (0, top), "max"),
                                         (None, None, "random"),
                                         (None, None, "ramp"),
                                         (None, None, "flat")):
                group(stream, rng, wa, ha, tw, th, bitdepth, pattern=pattern, alphas=alphas,
                      dcs=dcs)
    return stream


def random_group(stream, rng, bitdepth=None, **options):
    wa, ha = rng.choice(AREAS)
    tw, th = rng.choice(tx_splits(wa, ha))
    cut_x = rng.choice([None, None, None] + list(range(8, wa, 8)))
    cut_y = rng.choice([None, None, None] + list(range(8, ha, 8)))
    if bitdepth is None:
        bitdepth = rng.choice((8, 10))
    group(stream, rng, wa, ha, tw, th, bitdepth, cut_x, cut_y,
          pattern=rng.choice(("random", "ramp", "extreme", "flat")), **options)


def case_random(rng, count):
    stream = Stream()
    for _ in range(count):
        for _ in range(rng.choice((0, 0, 1, 2))):
            other_block(stream, rng, 10)
        random_group(stream, rng, start_cb=rng.choice((0, 0, 1, 5, 20)),
                     start_cr=rng.choice((0, 0, 3)))
    return stream


def case_reset(rng):
    stream = Stream()
    for _ in range(3):
        random_group(stream, rng)
        # a partial group, then a reset once the clock gate has closed
        wa, ha = rng.choice(((16, 16), (32, 32)))
        group(stream, rng, wa, ha, 8, 8, 10, partial=rng.randint(1, 3))
        stream.reset(4, 12)
        random_group(stream, rng)
        # a partial group and its Cb block waiting for the rest of the luma, reset in the wait
        group(stream, rng, 32, 32, 8, 8, 10, abandon=True, partial=rng.randint(1, 15))
        stream.reset(4, 20)
        random_group(stream, rng)
        random_group(stream, rng)
    return stream


def pattern_group(stream, x0, y0, base):
    """Four 8x8 capture blocks of one 8x8 chroma block, sample base + (13k + 5xx + 3yy) % 120."""
    luma = [[0] * 16 for _ in range(16)]
    for yy in (0, 8):
        for xx in (0, 8):
            rows = [[base + (13 * (8 * r + c) + 5 * xx + 3 * yy) % 120 for c in range(8)]
                    for r in range(8)]
            for r in range(8):
                luma[yy + r][xx:xx + 8] = rows[r]
            stream.block(descriptor(PLANE_Y, x0 + xx, y0 + yy, 8, 8, model.MODE_PALETTE, 0, 8, 8,
                                    1), rows)
    return model.cfl_luma(lambda r, c: luma[r][c], 8, 8, 8, 8)


def case_order(rng, count):
    """Cr blocks sent after the next group's luma, which reaches reconstruction first."""
    stream = Stream()
    dc = 1 << 9

    def chroma(plane, x, values, alpha, rbuf):
        pred = model.cfl_predict(dc, values, 8, 8, alpha, 10)
        stream.cfl(descriptor(plane, x, 32, 8, 8, model.MODE_CFL, alpha, 8, 8, 0), pred, dc, 1,
                   rbuf, 0)
        return pred

    # Two 8x8 groups without availability and with residuals 0, the first group's Cr block after
    # the second group's luma. Its first beat is 927 973 938 902 with the second group's average.
    first = pattern_group(stream, 0, 64, 300)
    chroma(PLANE_CB, 0, first, 9, 0)
    second = pattern_group(stream, 16, 64, 600)
    pred = chroma(PLANE_CR, 0, first, -11, 0)
    if pred[0][:4] != [514, 561, 525, 489]:
        raise SystemExit("model gives %s for the first Cr beat" % pred[0][:4])
    chroma(PLANE_CB, 8, second, 5, 1)
    chroma(PLANE_CR, 8, second, -7, 1)
    stream.groups = 2

    # The same order on random groups, each Cr block after the next group's luma
    held = None
    for _ in range(count):
        for _ in range(rng.choice((0, 0, 1))):
            other_block(stream, rng, 10)
        wa, ha = rng.choice(AREAS)
        tw, th = rng.choice(tx_splits(wa, ha))
        cut_x = rng.choice([None, None] + list(range(8, wa, 8)))
        cut_y = rng.choice([None, None] + list(range(8, ha, 8)))
        held = group(stream, rng, wa, ha, tw, th, rng.choice((8, 10)), cut_x, cut_y,
                     pattern=rng.choice(("random", "ramp", "extreme")),
                     start_cb=rng.choice((0, 0, 3)), start_cr=rng.choice((0, 0, 1, 6)),
                     before_cb=held, hold_cr=True)
    held()
    return stream


def case_latency(rng):
    stream = Stream()
    for wa, ha in AREAS:
        tw, th = rng.choice(tx_splits(wa, ha))
        group(stream, rng, wa, ha, tw, th, 10)
        if wa > 8:
            group(stream, rng, wa, ha, 8, 8, 10, cut_x=wa - 8)
    return stream


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=60)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    cases = {
        "splits": lambda rng: case_splits(rng),
        "edges": lambda rng: case_edges(rng),
        "bits": lambda rng: case_bits(rng),
        "random": lambda rng: case_random(rng, args.count),
        "reset": lambda rng: case_reset(rng),
        "latency": lambda rng: case_latency(rng),
        "order": lambda rng: case_order(rng, args.count),
    }
    for name, make in cases.items():
        rng = random.Random("%s-%d" % (name, args.seed))
        make(rng).write(os.path.join(args.folder, name + ".hex"))


if __name__ == "__main__":
    main()
