"""Self-test of the reference model: python3 -m model.test_model from the repository root."""

import os
import sys

from model import ipr_model as ipr
from model import ipr_stream as stream

CASES = os.path.join("tests", "cases")

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print("FAIL %s %s" % (name, detail))


def flat_frame(rows, cols, value):
    return {(r, c): value for r in range(rows) for c in range(cols)}


# DC of rectangular blocks

def test_dc_reciprocal():
    shapes = [(w, h) for w in (4, 8, 16, 32, 64) for h in (4, 8, 16, 32, 64)
              if w != h and max(w, h) // min(w, h) in (2, 4)]
    check("dc shapes", len(shapes) == 14, str(len(shapes)))
    for bitdepth in (8, 10):
        for w, h in shapes:
            top = (w + h) * ((1 << bitdepth) - 1)
            bad = None
            for total in range(top + 1):
                if ipr.dc_reciprocal(total, w, h) != (total + ((w + h) >> 1)) // (w + h):
                    bad = total
                    break
            check("dc reciprocal %dx%d at %d bits" % (w, h, bitdepth), bad is None,
                  "first failing sum %s" % bad)


def test_dc_values():
    above = {i: 100 for i in range(-1, 24)}
    left = {i: 200 for i in range(-1, 24)}
    check("dc 8x16", ipr.dc_value(above, left, 8, 16, 1, 1, 10) == 167)
    check("dc above only", ipr.dc_value(above, left, 8, 16, 1, 0, 10) == 100)
    check("dc none 8 bit", ipr.dc_value(above, left, 8, 16, 0, 0, 8) == 128)


# edge preparation

def test_prepare_edges():
    frame = {}
    above, left = ipr.prepare_edges(frame, 0, 0, 4, 4, 0, 0, 0, 0, 4095, 4095, 10)
    check("no neighbours above", above[0] == 511 and above[7] == 511)
    check("no neighbours left", left[0] == 513 and left[7] == 513)
    check("no neighbours corner", above[-1] == 512 and left[-1] == 512)
    above, left = ipr.prepare_edges(frame, 0, 0, 4, 4, 0, 0, 0, 0, 4095, 4095, 8)
    check("no neighbours 8 bit", (above[0], left[0], above[-1]) == (127, 129, 128))

    # left only: the above row and corner repeat the first left sample
    frame = {(r, 7): 300 + r for r in range(16)}
    above, left = ipr.prepare_edges(frame, 8, 0, 8, 8, 0, 1, 0, 0, 4095, 4095, 10)
    check("left only above row", all(above[i] == 300 for i in range(16)))
    check("left only corner", above[-1] == 300)
    check("left only column", [left[i] for i in range(9)] == [300 + i for i in range(8)] + [307])

    # frame edge inside the above-right, at max_x = 13
    frame = {(7, c): c for c in range(-1, 32)}
    above, left = ipr.prepare_edges(frame, 8, 8, 4, 4, 1, 0, 1, 0, 13, 4095, 10)
    check("above limit", [above[i] for i in range(8)] == [8, 9, 10, 11, 12, 13, 13, 13])
    check("above only corner", above[-1] == 8 and left[0] == 8)


# corner and edge filters

def test_case_late_window():
    """Second of two 8x8 blocks, D135, strength 1, left column with one step."""
    column = [512, 512, 512, 512, 512, 768, 512, 512]
    frame = flat_frame(8, 8, 512)
    for r, value in enumerate(column):
        frame[(8 + r, 7)] = value
    for c in range(8, 24):
        frame[(7, c)] = 512
    for r in range(8, 16):
        for c in range(0, 7):
            frame[(r, c)] = 512
    above, left = ipr.prepare_edges(frame, 8, 8, 8, 8, 1, 1, 0, 0, 4095, 4095, 10)
    result = ipr.process_edges(above, left, 8, 8, 8, 8, ipr.MODE_D135, 0, 1, 1, 1, 0,
                               4095, 4095, 10)
    check("late window strength", result.strength_left == 1, str(result.strength_left))
    check("late window corner unfiltered", not result.corner_filtered)
    check("late window LeftCol[4]", result.left[4] == 576, str(result.left[4]))
    check("late window LeftCol[5]", result.left[5] == 640, str(result.left[5]))
    check("late window LeftCol[6]", result.left[6] == 576, str(result.left[6]))

    # filtering in place would feed 576 into the window of LeftCol[5]
    in_place = (4 * 576 + 8 * 768 + 4 * 512 + 8) >> 4
    check("late window differs from in place", in_place == 656 and result.left[5] != in_place)


def test_case_corner_filter():
    """16x16 D135, filter type 0, top-left 160 and every other edge sample 0."""
    above = {i: 0 for i in range(32)}
    left = {i: 0 for i in range(32)}
    above[-1] = left[-1] = 160
    result = ipr.process_edges(above, left, 16, 16, 16, 16, ipr.MODE_D135, 0, 1, 1, 1, 0,
                               4095, 4095, 10)
    check("corner filter", result.corner_filtered and result.above[-1] == 60,
          str(result.above[-1]))
    check("corner strength", result.strength_above == 3 and result.strength_left == 3)
    check("corner AboveRow[0]", result.above[0] == 23, str(result.above[0]))
    check("corner LeftCol[0]", result.left[0] == 23, str(result.left[0]))
    check("corner AboveRow[1]", result.above[1] == 8, str(result.above[1]))
    check("corner AboveRow[2]", result.above[2] == 0, str(result.above[2]))


def test_strength_and_upsample():
    check("strength 8x8 d45", ipr.edge_filter_strength(8, 8, 0, 45) == 1)
    check("strength 8x8 d39", ipr.edge_filter_strength(8, 8, 0, 39) == 0)
    check("strength 4x4 d56", ipr.edge_filter_strength(4, 4, 0, -56) == 1)
    check("strength 8x16 d16", ipr.edge_filter_strength(8, 16, 0, 16) == 2)
    check("strength 16x16 d3", ipr.edge_filter_strength(16, 16, 0, 3) == 1)
    check("strength 32x32 d3", ipr.edge_filter_strength(32, 32, 0, 3) == 3)
    check("strength type 1 4x4 d64", ipr.edge_filter_strength(4, 4, 1, 64) == 2)
    check("strength type 1 8x8 d20", ipr.edge_filter_strength(8, 8, 1, 20) == 1)
    check("strength type 1 8x16 d4", ipr.edge_filter_strength(8, 16, 1, 4) == 3)
    check("upsample 8x8 d23", ipr.use_upsample(8, 8, 0, -23) == 1)
    check("upsample 8x8 d40", ipr.use_upsample(8, 8, 0, 40) == 0)
    check("upsample type 1 8x8", ipr.use_upsample(8, 8, 1, 3) == 0)
    check("upsample type 1 4x4", ipr.use_upsample(4, 4, 1, 3) == 1)


def test_upsample():
    edge = {i: 160 for i in range(8)}
    edge[-1] = 0
    ipr.upsample_edge(edge, 8, 10)
    check("upsample values", [edge[i] for i in range(-2, 4)] == [0, 80, 160, 170, 160, 160],
          str([edge[i] for i in range(-2, 4)]))
    check("upsample end", edge[13] == 160 and edge[14] == 160)
    edge = {i: 1023 for i in range(8)}
    edge[-1] = 0
    ipr.upsample_edge(edge, 8, 10)
    check("upsample clips", edge[1] == 1023 and edge[-1] == 512, str((edge[1], edge[-1])))

    # 4x4 D67 upsamples its above row and skips the 3-tap filter
    above = {i: 16 * i for i in range(8)}
    above[-1] = 0
    left = {i: 0 for i in range(-1, 8)}
    result = ipr.process_edges(above, left, 4, 4, 4, 4, ipr.MODE_D67, 0, 1, 1, 1, 0,
                               4095, 4095, 10)
    check("D67 4x4 upsampled", result.upsample_above == 1 and result.upsample_left == 0)
    check("D67 4x4 dx", result.dx == 27)
    check("D67 4x4 half sample", result.above[1] == 7 and result.above[2] == 16,
          str((result.above[1], result.above[2])))


# prediction

def test_directional():
    above = {i: 10 * (i + 1) for i in range(-1, 8)}
    left = {i: 100 + 10 * i for i in range(-1, 8)}
    above[-1] = left[-1] = 5
    pred = ipr.predict(above, left, 4, 4, 4, 4, ipr.MODE_D135, 0, 1, 1, 0, 0,
                       4095, 4095, 10)
    check("D135 diagonal", pred[0][0] == 5 and pred[1][1] == 5 and pred[3][3] == 5)
    check("D135 above", pred[0][1] == above[0] and pred[0][3] == above[2])
    check("D135 left", pred[1][0] == left[0] and pred[3][0] == left[2])
    pred = ipr.predict(above, left, 4, 4, 4, 4, ipr.MODE_D45, 0, 1, 1, 0, 0,
                       4095, 4095, 10)
    check("D45 copies", pred[0][0] == above[1] and pred[1][2] == above[4])
    check("D45 clamps", pred[3][3] == above[7])
    pred = ipr.predict(above, left, 4, 4, 4, 4, ipr.MODE_V, 0, 1, 1, 1, 0, 4095, 4095, 10)
    check("V", pred[2] == [above[j] for j in range(4)])
    pred = ipr.predict(above, left, 4, 4, 4, 4, ipr.MODE_H, 0, 1, 1, 1, 0, 4095, 4095, 10)
    check("H", [row[1] for row in pred] == [left[i] for i in range(4)])

    # D203: zone 3 at pAngle 203, dy = 27, so shift 13, no filter
    pred = ipr.predict(above, left, 4, 4, 4, 4, ipr.MODE_D203, 0, 1, 1, 0, 0,
                       4095, 4095, 10)
    check("D203 first sample", pred[0][0] == 104, str(pred[0][0]))


def test_smooth_and_paeth():
    above = {i: 0 for i in range(-1, 8)}
    left = {i: 0 for i in range(-1, 8)}
    left[3] = 256
    pred = ipr.predict(above, left, 4, 4, 4, 4, ipr.MODE_SMOOTH_V, 0, 1, 1, 1, 0,
                       4095, 4095, 10)
    check("SMOOTH_V", [row[0] for row in pred] == [1, 107, 171, 192],
          str([row[0] for row in pred]))
    above = {i: 10 for i in range(-1, 8)}
    left = {i: 20 for i in range(-1, 8)}
    above[-1] = left[-1] = 15
    pred = ipr.predict(above, left, 4, 4, 4, 4, ipr.MODE_PAETH, 0, 1, 1, 1, 0,
                       4095, 4095, 10)
    check("PAETH corner wins", pred[0][0] == 15)
    above[-1] = left[-1] = 10
    pred = ipr.predict(above, left, 4, 4, 4, 4, ipr.MODE_PAETH, 0, 1, 1, 1, 0,
                       4095, 4095, 10)
    check("PAETH left wins", pred[0][0] == 20)


def test_cfl():
    def luma(row, col):
        return 10 * (col // 2)
    values = ipr.cfl_luma(luma, 4, 4, 2, 4)
    check("CfL replicated columns", values[0] == [0, 80, 80, 80], str(values[0]))
    pred = ipr.cfl_predict(512, values, 4, 4, 8, 10)
    check("CfL prediction", pred[0] == [504, 515, 515, 515], str(pred[0]))
    pred = ipr.cfl_predict(1020, values, 4, 4, 16, 10)
    check("CfL clip", pred[0][1] == 1023)


def test_reconstruct():
    recon = ipr.reconstruct([[1000, 5, 200]], [[100, -10, -32768]], 10)
    check("Clip1 10 bit", recon == [[1023, 0, 0]], str(recon))
    recon = ipr.reconstruct([[250, 5]], [[10, 3]], 8)
    check("Clip1 8 bit", recon == [[255, 8]], str(recon))


# streams

def test_descriptor_fields():
    block = stream.Block(2, 4095, 1079, 64, 4, ipr.MODE_D203, -3, 1, 1, 1, 0, 1, 0,
                         -16, 16, 3, 1)
    word = block.encode()
    back = stream.decode(word)
    same = all(getattr(back, name) == getattr(block, name) for name in vars(block))
    check("descriptor round trip", same)
    check("descriptor plane bits", (word >> 61) & 3 == 2 and not word >> 63)
    check("descriptor alpha bits", (word >> 12) & 0x3F == 0x30)
    config = stream.Config(0, 1, 4096, 1919, 1079)
    word = config.encode()
    check("configuration word", word >> 61 == 0b101 and (word >> 48) & 0x1FFF == 4096
          and (word >> 36) & 0xFFF == 1919 and (word >> 24) & 0xFFF == 1079)


def test_stream_neighbours():
    """A DC block, a filter-intra block and an H block in a row, as in the plan review."""
    words = [stream.Config(1, 1, 64, 4095, 4095).encode()]
    words.append(stream.Block(0, 0, 0, 8, 8, ipr.MODE_DC).encode())
    words.append(stream.Block(0, 8, 0, 8, 8, ipr.MODE_FILTER_INTRA, have_l=1).encode())
    words.append(stream.Block(0, 16, 0, 8, 8, ipr.MODE_H, have_l=1).encode())
    residuals = [stream.pack([0] * 4, 16)] * 48
    externals = [stream.pack([300 + beat % 2, 301, 302, 303 + beat // 2], 10)
                 for beat in range(16)]
    model = stream.StreamModel()
    out, edge = model.run(words, residuals, externals)
    check("neighbours beats", len(out) == 48 and len(edge) == 3)
    check("neighbours DC", stream.unpack(out[0][2], 10, 4) == [512] * 4)
    first_edge = stream.unpack(edge[0], 10, 8)
    check("neighbours edge beat", first_edge == [512] * 8, str(first_edge))
    check("neighbours edge padding", stream.unpack(edge[2], 10, 8)[1:] == [0] * 7)
    rows = [stream.unpack(out[32 + 2 * r][2], 10, 4)[0] for r in range(8)]
    check("neighbours H reads filter-intra", rows == [303 + r for r in range(8)], str(rows))
    check("neighbours class", out[32][0] == 1 and out[16][0] == 1 and out[0][0] == 0)
    check("neighbours last", [beat[1] for beat in out].count(1) == 3 and out[47][1] == 1)


def test_stream_cfl_group():
    """A 16x16 CfL coding block at a frame edge (max_x 7), so luma is coded 8 columns wide."""
    words = [stream.Config(1, 1, 64, 7, 4095).encode()]
    words.append(stream.Block(0, 0, 0, 8, 8, ipr.MODE_DC, cfl_w=4, cfl_h=8,
                              capture=1).encode())
    words.append(stream.Block(0, 0, 8, 8, 8, ipr.MODE_DC, have_a=1, cfl_w=4, cfl_h=8,
                              capture=1).encode())
    words.append(stream.Block(1, 0, 0, 8, 8, ipr.MODE_CFL, alpha=4, cfl_w=4,
                              cfl_h=8).encode())

    # luma 512 + 8 x column in both blocks, the second predicted as 540
    residuals = []
    for prediction in (512, 540):
        for beat in range(16):
            first = 4 * (beat % 2)
            residuals.append(stream.pack([512 + 8 * (first + k) - prediction
                                          for k in range(4)], 16))
    residuals += [stream.pack([0] * 4, 16)] * 16
    model = stream.StreamModel()
    out, _ = model.run(words, residuals, [])
    row = stream.unpack(out[32][2], 10, 4) + stream.unpack(out[33][2], 10, 4)
    check("CfL group class", out[32][0] == 2 and out[16][0] == 1)
    check("CfL group luma", stream.unpack(out[17][2], 10, 4) == [544, 552, 560, 568])
    check("CfL group replication", row == [494, 502, 510, 518, 518, 518, 518, 518], str(row))


def test_store_check():
    """A block that reads a left column after a block further right has overwritten it."""
    words = [stream.Config(1, 1, 64, 4095, 4095).encode()]
    words.append(stream.Block(0, 0, 0, 8, 8, ipr.MODE_DC).encode())
    words.append(stream.Block(0, 16, 0, 8, 8, ipr.MODE_DC).encode())
    words.append(stream.Block(0, 8, 0, 8, 8, ipr.MODE_H, have_l=1).encode())
    model = stream.StreamModel()
    model.run(words, [stream.pack([0] * 4, 16)] * 48, [])
    check("store check finds an overwritten left column",
          any("left column row 0" in fault for fault in model.faults), str(model.faults[:1]))
    words[3] = stream.Block(0, 8, 0, 8, 8, ipr.MODE_H, have_l=1, have_bl=1).encode()
    try:
        stream.StreamModel().run(words, [stream.pack([0] * 4, 16)] * 48, [])
        check("below-left not reconstructed", False)
    except ipr.EdgeSampleMissing:
        check("below-left not reconstructed", True)


def test_corner_rule():
    """Orders in which a third block holds the corner of the block under test: the block at
    (0, 0) for the block at (8, 8), or the block at (8, 0) for the block at (16, 8)."""
    def faults(order, at=(8, 8)):
        words = [stream.Config(1, 1, 4096, 4095, 4095).encode()]
        for x, y, bits in order:
            words.append(stream.Block(0, x, y, 8, 8, ipr.MODE_DC, have_a=bits[0],
                                      have_l=bits[1]).encode())
        words.append(stream.Block(0, at[0], at[1], 8, 8, ipr.MODE_PAETH, have_a=1,
                                  have_l=1).encode())
        model = stream.StreamModel()
        model.run(words, [stream.pack([0] * 4, 16)] * (16 * len(words) - 16), [])
        return [fault for fault in model.faults if fault.endswith("corner")]

    bare = (0, 0)
    check("corner before the block above", not faults([(0, 0, bare), (8, 0, bare), (0, 8, bare)]))
    check("corner after the block above", faults([(8, 0, bare), (0, 0, bare), (0, 8, bare)]))
    check("row written between corner and above",
          faults([(0, 0, bare), (16, 0, bare), (8, 0, bare), (0, 8, bare)]))
    check("row 128 below written between corner and above",
          faults([(0, 0, bare), (16, 128, bare), (8, 0, bare), (0, 8, bare)]))
    check("row below written between corner and above",
          not faults([(0, 0, bare), (16, 8, bare), (8, 0, bare), (0, 8, bare)]))
    check("left neighbour with its above row",
          not faults([(8, 0, bare), (0, 0, bare), (0, 8, (1, 0))]))
    check("corner before the block above, beside it",
          not faults([(8, 0, bare), (16, 0, bare), (8, 8, bare)], at=(16, 8)))
    check("row written left of the corner between corner and above",
          faults([(8, 0, bare), (0, 0, bare), (16, 0, bare), (8, 8, bare)], at=(16, 8)))


def prepared_spares(name):
    """Blocks of a case with both neighbours whose corner differs from the one that spares
    taken from the writing blocks' prepared edges would give, as
    (plane, mode, x, y, block, raw edges, index, spare)."""
    streams = stream.read_case(os.path.join(CASES, name))
    model = stream.StreamModel()
    model.run(streams["desc"], streams["res"], streams["ext"])
    found = []
    index = 0
    for word in streams["desc"]:
        item = stream.decode(word)
        if isinstance(item, stream.Config):
            if item.tile_start:
                line, row = [{}, {}, {}], [{}, {}, {}]
            continue
        block, _ = model.blocks[index]
        above, left = model.edges[index]
        span = 128 if block.plane == 0 else 64
        group = (block.y % span) >> 2
        if block.have_a and block.have_l and block.mode != ipr.MODE_PALETTE:
            spare = line[block.plane].get(block.x)
            if spare is None or spare[0] != block.y:
                spare = row[block.plane].get(group)
                spare = spare if spare is not None and spare[0] == block.x else None
            if spare is None or spare[1] != above[-1]:
                found.append((block.plane, block.mode, block.x, block.y, block, (above, left),
                              index, spare))
        line[block.plane][block.x] = (block.y + block.h, left[block.h - 1])
        row[block.plane][group] = (block.x + block.w, above[block.w - 1])
        index += 1
    return found, model


def test_corner_case():
    """Corners that a spare taken from a neighbour's prepared edge gets wrong: each shows on
    the edge beats of a filter-intra block or changes a predicted sample."""
    found, model = prepared_spares("corner")
    wanted = {(0, ipr.MODE_FILTER_INTRA, 12, 40), (0, ipr.MODE_PAETH, 12, 40),
              (1, ipr.MODE_D135, 12, 40), (1, ipr.MODE_PAETH, 12, 40),
              (0, ipr.MODE_D203, 12, 40), (0, ipr.MODE_FILTER_INTRA, 64, 80),
              (2, ipr.MODE_PAETH, 64, 72), (0, ipr.MODE_D135, 64, 72),
              (0, ipr.MODE_PAETH, 8, 8), (1, ipr.MODE_D135, 8, 8),
              (2, ipr.MODE_PAETH, 256, 8)}
    wanted |= {(plane, mode, x, 40) for x in (12, 28, 44, 60)
               for plane, mode in ((0, ipr.MODE_PAETH), (1, ipr.MODE_FILTER_INTRA))}
    seen = {entry[:4] for entry in found}
    check("corner blocks under test", seen == wanted, str(sorted(seen ^ wanted)))
    corners = []
    for plane, mode, x, y, block, (above, left), index, spare in found:
        name = "corner plane %d mode %d at (%d, %d)" % (plane, mode, x, y)
        check(name + " spare", spare is not None, "no spare with its tag")
        if spare is None:
            continue
        if mode == ipr.MODE_FILTER_INTRA:
            beat = sum((1 + b.w + b.h + 7) // 8 for b, _ in model.blocks[:index]
                       if b.mode == ipr.MODE_FILTER_INTRA)
            corners.append(stream.unpack(model.edge[beat], 10, 8)[0])
            continue
        args = (x, y, block.w, block.h, mode, block.angle, 1, 1, block.filt_en,
                block.filt_type, 4095, 4095, 10)
        wrong_above, wrong_left = dict(above), dict(left)
        wrong_above[-1] = wrong_left[-1] = spare[1]
        check(name + " prediction", ipr.predict(above, left, *args)
              != ipr.predict(wrong_above, wrong_left, *args))
    stored = [100 + 8 * x + 39 for x in (11, 27, 43, 59)]
    check("corner filter-intra edges", corners == [227, 227, (7 * 63 + 3 * 79) % 1024] + stored,
          str(corners))


def test_cfl_late_cr():
    """Cr blocks of a CfL group sent after some or all of the next group's luma take their own
    group's average."""
    streams = stream.read_case(os.path.join(CASES, "stale"))
    model = stream.StreamModel()
    out, _ = model.run(streams["desc"], streams["res"], streams["ext"])
    firsts = []
    beat = 0
    for block, _ in model.blocks:
        if block.mode == ipr.MODE_CFL:
            firsts.append((block.plane, block.x, block.alpha, stream.unpack(out[beat][2], 10, 4)))
        beat += block.beats()
    check("late Cr blocks", len(firsts) == 8 and firsts[:4] == firsts[4:], str(firsts))

    def group(base):
        def luma(row, col):
            dx, dy = col & 8, row & 8
            return base + (13 * (8 * (row & 7) + (col & 7)) + 5 * dx + 3 * dy) % 120
        return ipr.cfl_luma(luma, 8, 8, 8, 8)

    own, later = group(300), group(600)
    average = ipr.round2(sum(map(sum, later)), 6)
    wrong = [ipr.clip1(512 + ipr.round2_signed(-11 * (value - average), 6), 10)
             for value in own[0][:4]]
    check("late Cr with the next group's average", wrong == [927, 973, 938, 902], str(wrong))
    check("late Cr first beat", firsts[1] == (2, 0, -11, [514, 561, 525, 489]), str(firsts[1]))


def test_scoreboard_reads():
    """Raw edge positions that make a block wait, by mode and availability."""
    def positions(mode, angle, have_a, have_l):
        block = stream.Block(0, 16, 16, 8, 8, mode, angle, have_a=have_a, have_l=have_l)
        return set(stream.read_positions(block))

    above = {(15, col) for col in range(16, 32)}
    left = {(row, 15) for row in range(16, 32)}
    corner = {(15, 15), (15, 16), (16, 15)}
    full = above | left | corner
    check("reads V", positions(ipr.MODE_V, 0, 1, 1) == above)
    check("reads H", positions(ipr.MODE_H, 0, 1, 1) == left)
    check("reads V - 1", positions(ipr.MODE_V, -1, 1, 1) == above | corner)
    check("reads D203", positions(ipr.MODE_D203, 0, 1, 1) == left | corner)
    check("reads V + 1", positions(ipr.MODE_V, 1, 1, 1) == full)
    check("reads palette", positions(ipr.MODE_PALETTE, 0, 1, 1) == full)
    check("reads filter-intra", positions(ipr.MODE_FILTER_INTRA, 0, 1, 1) == full)
    check("reads V without above", positions(ipr.MODE_V, 0, 0, 1) == {(16, 15)})
    check("reads H without left", positions(ipr.MODE_H, 0, 1, 0) == {(15, 16)})
    check("reads D45 without left", positions(ipr.MODE_D45, 0, 1, 0) == above)
    check("reads D203 without above", positions(ipr.MODE_D203, 0, 0, 1) == left)
    check("reads DC without either", positions(ipr.MODE_DC, 0, 0, 0) == set())

    # a palette block right of its neighbour waits for it
    earlier = stream.Block(0, 8, 16, 8, 8, ipr.MODE_DC)
    palette = stream.Block(0, 16, 16, 8, 8, ipr.MODE_PALETTE, have_l=1)
    check("palette waits", stream.depends_on(palette, earlier))
    beside = stream.Block(0, 8, 8, 8, 8, ipr.MODE_DC)
    check("V skips the corner", not stream.depends_on(
        stream.Block(0, 16, 16, 8, 8, ipr.MODE_V, have_a=1, have_l=1), beside))


def test_case_files():
    if not os.path.isdir(CASES):
        check("case directory", False, CASES)
        return
    names = sorted(os.listdir(CASES))
    check("cases present", len(names) > 0)
    total = 0
    for name in names:
        directory = os.path.join(CASES, name)
        for entry in os.listdir(directory):
            path = os.path.join(directory, entry)
            total += os.path.getsize(path)
            with open(path) as handle:
                check("%s/%s header" % (name, entry), handle.readline().strip() == stream.HEADER)
        streams = stream.read_case(directory)
        model = stream.StreamModel()
        out, edge = model.run(streams["desc"], streams["res"], streams["ext"])
        outs = [stream.out_entry(kind, last, data) for kind, last, data in out]
        check("%s output beats" % name, outs == streams["out"])
        check("%s edge beats" % name, edge == streams["edge"])
        check("%s store order" % name, not model.faults, "; ".join(model.faults[:3]))
        # The 128x128 superblock with its chroma takes 6,144 beats of modes10 alone.
        limit = {"modes8": 7000, "modes10": 14000, "mixed": 11500}.get(name, 6500)
        check("%s under %s beats" % (name, format(limit, ",")), len(out) <= limit,
              str(len(out)))
        check("%s starts a tile" % name, streams["desc"][0] >> 61 in (0b101, 0b111))
    check("case size", total < 6 * 1024 * 1024, str(total))


def blocks_of(name):
    streams = stream.read_case(os.path.join(CASES, name))
    model = stream.StreamModel()
    model.run(streams["desc"], streams["res"], streams["ext"])
    return model.blocks


def test_case_coverage():
    combos = [(mode, angle) for mode in range(13)
              for angle in (range(-3, 4) if ipr.is_directional(mode) else (0,))]
    sizes = {}
    for name in ("modes8", "modes10"):
        blocks = [block for block, _ in blocks_of(name)]
        seen = {(block.mode, block.angle) for block in blocks}
        check("%s modes and angles" % name, all(combo in seen for combo in combos),
              str([combo for combo in combos if combo not in seen]))
        check("%s CfL" % name, any(block.mode == ipr.MODE_CFL for block in blocks))
        check("%s filter types" % name, {block.filt_type for block in blocks} == {0, 1})
        check("%s edge filter on and off" % name, {block.filt_en for block in blocks} == {0, 1})
        check("%s CfL cut by a frame edge" % name,
              any(block.mode == ipr.MODE_CFL and block.cfl_w < block.w for block in blocks)
              and any(block.mode == ipr.MODE_CFL and block.cfl_h < block.h
                      for block in blocks))
        flags = {(b.have_a, b.have_l, b.have_ar, b.have_bl) for b in blocks}
        check("%s availability" % name, len(flags) >= 8, str(sorted(flags)))
        sizes[name] = {(block.w, block.h) for block in blocks}
        check("%s transform sizes" % name, len(sizes[name]) >= 18, str(len(sizes[name])))
    check("modes transform sizes", len(sizes["modes8"] | sizes["modes10"]) == 19)

    # every luma block after the first of a stress coding block reads the one before
    blocks = blocks_of("stress")
    luma = [kind for block, kind in blocks if block.plane == 0]
    check("stress luma classes", luma == [0, 1, 1, 1] * (len(luma) // 4), str(luma[:8]))
    check("stress CfL classes", [kind for block, kind in blocks if block.plane == 1]
          == [2] * (len(luma) // 4))
    check("stress third block", all(block.mode == ipr.MODE_D45 and block.have_ar
                                    for block, _ in blocks[2::6]))

    # dependent pairs of every plane in the latency case
    kinds = {(block.plane, block.w) for block, kind in blocks_of("latency") if kind == 1}
    check("latency pairs", {(0, 4), (0, 8), (0, 16), (0, 32), (1, 4), (2, 4)} <= kinds,
          str(sorted(kinds)))

    # tile change of the external case
    blocks = [block for block, _ in blocks_of("ext")]
    modes = {block.mode for block in blocks}
    check("ext palette and filter-intra", {ipr.MODE_PALETTE, ipr.MODE_FILTER_INTRA} <= modes)
    streams = stream.read_case(os.path.join(CASES, "ext"))
    words = streams["desc"]
    change = [i for i, word in enumerate(words) if word >> 63][1]
    last = stream.decode(words[change - 1])
    first = stream.decode(words[change + 1])
    check("ext tile change", not (words[change] >> 62) & 1 and last.plane == 2
          and (last.w, last.h) == (32, 32) and first.mode == ipr.MODE_V
          and (first.w, first.h) == (64, 64) and not (first.have_a or first.have_l))


def case_tiles(name):
    """Blocks of a case by tile: (configuration, [(index, block, class, raw edges)])."""
    streams = stream.read_case(os.path.join(CASES, name))
    model = stream.StreamModel()
    model.run(streams["desc"], streams["res"], streams["ext"])
    faulty = {int(fault.split()[1]) for fault in model.faults}
    tiles = []
    index = 0
    for word in streams["desc"]:
        item = stream.decode(word)
        if isinstance(item, stream.Config):
            tiles.append((item, []))
            continue
        block, kind = model.blocks[index]
        tiles[-1][1].append((index, block, kind, model.edges[index]))
        index += 1
    return tiles, faulty, model


def pair_found(tiles, faulty, plane, mode, angle, size, filt_en, below):
    """A dependent pair whose second block reads the corner that the first just replaced."""
    for _, blocks in tiles:
        for (_, first, _, _), (index, second, kind, edges) in zip(blocks, blocks[1:]):
            if (second.plane, second.mode, second.angle, second.w, second.h, second.filt_en) \
                    != (plane, mode, angle, size, size, filt_en):
                continue
            if first.plane != plane or (first.w, first.h) != (size, size):
                continue
            x, y = second.x, second.y
            if below:
                placed = (first.x, first.y) == (x, y - size)
            else:
                placed = (first.x, first.y) == (x - size, y)
            if (placed and second.have_a and second.have_l and kind == 1
                    and index not in faulty and index - 1 not in faulty):
                return True
    return False


def test_directed_cases():
    found = {}
    for name in ("modes8", "modes10"):
        tiles, faulty, model = case_tiles(name)
        bitdepth = 10 if tiles[0][0].bd10 else 8
        scale = 1 if bitdepth == 10 else 4

        # corner read before its neighbour has written it
        for plane in (0, 1):
            size = 8 if plane == 0 else 4
            for filt_en in (0, 1):
                for below, mode, angle in ((False, ipr.MODE_V, 1), (True, ipr.MODE_H, -1)):
                    key = (name, plane, below, filt_en)
                    found[key] = pair_found(tiles, faulty, plane, mode, angle, size, filt_en,
                                            below)
                    if plane == 1:
                        found[key] = found[key] and pair_found(tiles, faulty, 2, mode, angle,
                                                               size, filt_en, below)
        pairs = {second.filt_en for _, blocks in tiles
                 for (_, first, _, _), (index, second, kind, _) in zip(blocks, blocks[1:])
                 if (first.x, first.y, second.x, second.y, second.plane) == (0, 8, 8, 8, 0)
                 and (second.mode, second.angle, kind) == (ipr.MODE_V, 1, 1)
                 and index not in faulty and index - 1 not in faulty}
        check("%s pair (0, 8) then (8, 8) in V + 1" % name, pairs == {0, 1}, str(pairs))

        # corner filter as the top-left tap of the edge filter
        hits = []
        for _, blocks in tiles:
            for index, block, kind, (above, left) in blocks:
                if ((block.plane, block.w, block.h, block.mode, block.filt_en, block.filt_type)
                        != (0, 16, 16, ipr.MODE_D135, 1, 0) or not (block.have_a and
                                                                      block.have_l)):
                    continue
                if above[-1] != 160 or any(above[i] or left[i] for i in range(32)):
                    continue
                result = ipr.process_edges(above, left, block.x, block.y, 16, 16,
                                           ipr.MODE_D135, 0, 1, 1, 1, 0, 4095, 4095, bitdepth)
                if result.above[0] == 23 and result.left[0] == 23 and index not in faulty:
                    hits.append(index)
        check("%s corner filter tap" % name, len(hits) >= 1)

        # late window of the second of two dependent D135 blocks
        column = [512 // scale] * 5 + [768 // scale] + [512 // scale] * 2
        expected = [576 // scale, 640 // scale, 576 // scale]
        hits = []
        for _, blocks in tiles:
            for (_, first, _, _), (index, second, kind, (above, left)) in zip(blocks,
                                                                              blocks[1:]):
                if ((second.plane, second.w, second.h, second.mode, second.filt_en)
                        != (0, 8, 8, ipr.MODE_D135, 1) or kind != 1):
                    continue
                if ((first.plane, first.x, first.y, first.mode) != (0, second.x - 8, second.y,
                                                                     ipr.MODE_D135)
                        or [left[i] for i in range(8)] != column):
                    continue
                result = ipr.process_edges(above, left, second.x, second.y, 8, 8,
                                           ipr.MODE_D135, 0, second.have_a, second.have_l, 1,
                                           second.filt_type, 4095, 4095, bitdepth)
                if (result.strength_left == 1 and [result.left[i] for i in (4, 5, 6)] == expected
                        and index not in faulty):
                    hits.append(index)
        check("%s late window pair" % name, len(hits) >= 1)
        found[(name, "superblock")] = superblock_found(tiles, faulty)

    for plane in (0, 1):
        for below in (False, True):
            check("corner pair plane %d %s" % (plane, "below" if below else "beside"), any(
                found[(name, plane, below, filt_en)] for name in ("modes8", "modes10")
                for filt_en in (0, 1)))
        for filt_en in (0, 1):
            check("corner pair plane %d edge filter %d" % (plane, filt_en), any(
                found[(name, plane, below, filt_en)] for name in ("modes8", "modes10")
                for below in (False, True)))
    check("chroma corner pairs with the edge filter on and off", all(
        found[(name, 1, below, filt_en)] for name in ("modes8", "modes10")
        for below in (False, True) for filt_en in (0, 1)))
    check("128x128 superblock and the left column of the next",
          found[("modes8", "superblock")] or found[("modes10", "superblock")])


def superblock_found(tiles, faulty):
    """Four 64x64 coding blocks in AV1 order, then a block at (128, 0) reading column 127."""
    for config, blocks in tiles:
        if config.tile_w < 256 or config.max_x < 255 or config.max_y < 127:
            continue
        items = [(block, index) for index, block, _, _ in blocks]
        position = 0
        good = True
        for quad_x, quad_y in ((0, 0), (64, 0), (0, 64), (64, 64)):
            area = 0
            while (position < len(items) and items[position][0].plane == 0
                   and quad_x <= items[position][0].x < quad_x + 64
                   and quad_y <= items[position][0].y < quad_y + 64):
                block = items[position][0]
                good = good and block.w == block.h and block.w in (32, 64)
                area += block.w * block.h
                position += 1
            good = good and area == 64 * 64
            for plane in (1, 2):
                block = items[position][0] if position < len(items) else None
                good = good and block is not None and (block.plane, block.x, block.y,
                                                       block.w, block.h) == (
                    plane, quad_x // 2, quad_y // 2, 32, 32)
                position += 1
        if not good or position + 3 > len(items):
            continue
        luma, cb, cr = (item[0] for item in items[position:position + 3])
        reads = set(stream.read_positions(luma))
        good = ((luma.plane, luma.x, luma.y) == (0, 128, 0) and luma.have_l
                and all((row, 127) in reads for row in range(64)) and luma.h >= 64)
        for plane, block in ((1, cb), (2, cr)):
            reads = set(stream.read_positions(block))
            good = good and ((block.plane, block.x, block.y) == (plane, 64, 0) and block.have_l
                             and all((row, 63) in reads for row in range(32))
                             and block.h >= 32)
        indices = [index for _, index in items[:position + 3]]
        if good and not faulty.intersection(indices):
            return True
    return False


def test_mixed_case():
    tiles, faulty, model = case_tiles("mixed")
    check("mixed store order", not faulty)
    check("mixed bit depths", {config.bd10 for config, _ in tiles} == {0, 1})
    check("mixed tiles", len(tiles) >= 4 and all(config.tile_start for config, _ in tiles))
    entries = []
    for config, blocks in tiles:
        limits = {0: (config.max_x, config.max_y),
                  1: (((config.max_x + 1) >> 1) - 1, ((config.max_y + 1) >> 1) - 1)}
        for index, block, kind, _ in blocks:
            entries.append((index, block, kind) + limits[min(block.plane, 1)])
    blocks = [block for _, block, _, _, _ in entries]

    combos = [(mode, angle) for mode in range(13)
              for angle in (range(-3, 4) if ipr.is_directional(mode) else (0,))]
    for name, planes in (("luma", (0,)), ("chroma", (1, 2))):
        seen = {(block.mode, block.angle) for block in blocks if block.plane in planes}
        check("mixed %s modes and angles" % name, all(combo in seen for combo in combos),
              str([combo for combo in combos if combo not in seen]))
    sizes = {(block.w, block.h) for block in blocks}
    check("mixed transform sizes", len(sizes) == 19, str(sorted(sizes)))
    modes = {(block.plane > 0, block.mode) for block in blocks}
    check("mixed palette and filter-intra", {(False, ipr.MODE_PALETTE), (True, ipr.MODE_PALETTE),
                                             (False, ipr.MODE_FILTER_INTRA)} <= modes)
    check("mixed edge filter on and off", {block.filt_en for block in blocks} == {0, 1})
    flags = {(b.have_a, b.have_l, b.have_ar, b.have_bl) for b in blocks}
    check("mixed availability", len(flags) == 9, str(sorted(flags)))
    kinds = [kind for _, _, kind, _, _ in entries]
    check("mixed dependent blocks", kinds.count(1) >= 50 and kinds.count(2) >= 5)

    # frame edges inside blocks of both planes
    for plane in (0, 1):
        inside = [(block.x + block.w - 1 > max_x, block.y + block.h - 1 > max_y)
                  for _, block, _, max_x, max_y in entries if min(block.plane, 1) == plane]
        check("mixed plane %d right and bottom edges" % plane,
              any(right for right, _ in inside) and any(bottom for _, bottom in inside))

    # CfL extents, with capture rows and columns past them
    cfl = [block for block in blocks if block.mode == ipr.MODE_CFL]
    for name in ("cfl_w", "cfl_h"):
        values = {getattr(block, name) for block in cfl}
        check("mixed CfL %s" % name, set(range(2, 17, 2)) <= values, str(sorted(values)))
    origin = None
    cut_rows = cut_cols = False
    for block in blocks:
        if block.plane == 0 and block.capture:
            origin = origin or (block.x, block.y)
            cut_cols = cut_cols or block.x - origin[0] + block.w > 2 * block.cfl_w
            cut_rows = cut_rows or block.y - origin[1] + block.h > 2 * block.cfl_h
        elif block.plane == 1 and block.mode == ipr.MODE_CFL:
            origin = None
    check("mixed capture past the coded extent", cut_rows and cut_cols)

    # left edges clipped by the frame's bottom edge
    def zone(block):
        if not ipr.is_directional(block.mode):
            return 0
        angle = ipr.prediction_angle(block.mode, block.angle)
        return 2 if 90 < angle < 180 else 3 if angle > 180 else 1

    reads = set()
    heights = set()
    for index, block, kind, max_x, max_y in entries:
        if not block.have_l:
            continue
        if block.y + block.h - 1 > max_y:
            heights.add((min(block.plane, 1), block.h, block.mode == ipr.MODE_DC))
            if block.filt_en:
                reads.add((min(block.plane, 1), zone(block), "across"))
        elif block.have_bl and block.y + 2 * block.h - 1 > max_y and block.filt_en:
            reads.add((min(block.plane, 1), zone(block), "below-left"))
    for plane in (0, 1):
        for way in ("across", "below-left"):
            for number in (2, 3):
                check("mixed plane %d zone %d left edge %s the bottom edge" % (plane, number, way),
                      (plane, number, way) in reads)
    for plane, tall in ((0, (16, 32, 64)), (1, (8, 16, 32))):
        check("mixed plane %d DC across the bottom edge" % plane,
              all((plane, h, True) in heights for h in tall), str(sorted(heights)))

    # 64x64 zone-3 blocks whose filtered left edge reaches LeftCol[112], in both banks
    parities = {index & 1 for index, block, kind, max_x, max_y in entries
                if block.plane == 0 and (block.w, block.h) == (64, 64) and zone(block) == 3
                and block.filt_en and block.have_l
                and min(block.h, max_y - block.y + 1) + block.w > 112}
    check("mixed LeftCol[112..127] in both banks", parities == {0, 1}, str(parities))

    # corners from the spare of the block just before
    spares = set()
    for (_, first, _, _, _), (_, second, _, _, _) in zip(entries, entries[1:]):
        if first.plane != second.plane or not (second.have_a and second.have_l):
            continue
        if (first.x, first.y + first.h) == (second.x, second.y):
            spares.add("line")
        if (first.x + first.w, first.y) == (second.x, second.y):
            spares.add("row")
    check("mixed corner spares of the block before", spares == {"line", "row"}, str(spares))


def test_stale_case():
    """Every block under test of the stale case finds an earlier tile's line spare at its column
    with its own row as the tag, holding a corner that would change its prediction."""
    streams = stream.read_case(os.path.join(CASES, "stale"))
    model = stream.StreamModel()
    model.run(streams["desc"], streams["res"], streams["ext"])
    spares = [{}, {}, {}]
    earlier = [{}, {}, {}]
    index = 0
    tested = set()
    for word in streams["desc"]:
        item = stream.decode(word)
        if isinstance(item, stream.Config):
            earlier = [dict(plane) for plane in spares]
            continue
        block, _ = model.blocks[index]
        above, left = model.edges[index]
        index += 1
        spares[block.plane][block.x] = (block.y + block.h, left[block.h - 1])
        if not (block.have_a and block.have_l and block.mode in
                (ipr.MODE_PAETH, ipr.MODE_D135, ipr.MODE_D157)):
            continue
        name = "stale plane %d at (%d, %d)" % (block.plane, block.x, block.y)
        spare = earlier[block.plane].get(block.x)
        check(name + " spare", spare is not None and spare[0] == block.y
              and spare[1] != above[-1], str(spare))
        if spare is None:
            continue
        args = (block.x, block.y, block.w, block.h, block.mode, block.angle, 1, 1,
                block.filt_en, block.filt_type, 4095, 4095, 10)
        wrong_above = dict(above)
        wrong_left = dict(left)
        wrong_above[-1] = wrong_left[-1] = spare[1]
        check(name + " prediction", ipr.predict(above, left, *args)
              != ipr.predict(wrong_above, wrong_left, *args))
        tested.add((block.plane, block.mode, block.x, block.y))
    check("stale blocks under test", len(tested) == 10, str(sorted(tested)))


def main():
    for test in (test_dc_reciprocal, test_dc_values, test_prepare_edges,
                 test_case_late_window, test_case_corner_filter, test_strength_and_upsample,
                 test_upsample, test_directional, test_smooth_and_paeth, test_cfl,
                 test_reconstruct, test_descriptor_fields, test_stream_neighbours,
                 test_stream_cfl_group, test_store_check, test_corner_rule,
                 test_corner_case, test_cfl_late_cr, test_scoreboard_reads,
                 test_case_files, test_case_coverage, test_directed_cases,
                 test_mixed_case, test_stale_case):
        try:
            test()
        except Exception as error:
            check(test.__name__, False, "raised %r" % error)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
