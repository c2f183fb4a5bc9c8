#!/usr/bin/env python3
# ======================================================================
# test_model.py   Hand-computed checks of the reference model
# ======================================================================

import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import motion_search_model as model  # noqa: E402

# ----------------------------------------------------------------------
# Flow solve
# ----------------------------------------------------------------------


def test_solve_hand_cases():
    assert model.solve(64, 0, 0, 100, 0) == (6, 0)
    assert model.solve(64, 0, 0, -100, 0) == (-7, 0)
    assert model.solve(0, 16, -7, 55, 10) == (0, 2)
    assert model.solve(64, 16, -7, 100, 10) == (6, 3)
    assert model.solve(1, 1, 0, 5000, -5000) == (15, -15)
    assert model.solve((1 << 23) + 5, 0, 0, -1, 0) == (-1, 0)
    assert model.solve(0, 0, 123, 456, 789) == (0, 0)

    # vx * sGxGy = -35 shifts to -18, not -17
    assert model.solve(64, 1, 5, -100, -4) == (-7, 2)

# ----------------------------------------------------------------------
# Rate index and cost
# ----------------------------------------------------------------------


def test_rate_and_cost():
    assert [model.rate_index(d) for d in (-3, 63, 64, -64, 127, -127)] == [3, 63, 63, 63, 63, 63]
    assert model.rate_index(64, wrap=True) == 0
    tables = [[0] * 64, [0] * 64]
    tables[0][3] = (111 << 14) | 22
    tables[0][5] = (33 << 14) | 444
    tables[1][0] = (5 << 14) | 6
    assert model.pair_rate(tables, (3, -5, 0, 0), (0, 0, 0, 0)) == 66
    assert model.pair_cost(1000, 1000, 66) == 1257
    assert model.pair_cost(0, 0xFFFF, 0xFFFF) == 0xFFFE0001 >> 8

# ----------------------------------------------------------------------
# Whole pairs on constructed windows
# ----------------------------------------------------------------------


def ramp_windows(slope0, offset0, slope1, offset1):
    columns = np.arange(model.WINDOW_COLUMNS)
    return [np.tile(slope * columns + offset, (model.WINDOW_ROWS, 1))
            for slope, offset in ((slope0, offset0), (slope1, offset1))]


def test_flat_window():
    windows = [np.full((66, 72), 512), np.full((66, 72), 512)]
    samples = np.full((16, 16), 500)
    weights = np.full((16, 16), 63)
    assert model.pair_sad(windows, samples, weights, (5, -3, -27, 24)) == 256 * 63 * 12


def test_equal_slopes_give_plain_average():
    # tempH = 2, diff = -40: vx clips to 15, the offset term is 0 and R = P0 + 20
    windows = ramp_windows(4, 100, 4, 140)
    terms = model.pair_terms(windows, (0, 0, 0, 0))
    assert int(terms["sums"][0][0, 0]) == 72
    assert int(terms["sums"][3][0, 0]) == 1440
    assert tuple(terms["offsets"][0, 0]) == (15, 0)
    refined = model.refine(terms)
    assert refined[0, 0] == 4 * 28 + 120
    samples = refined.copy()
    weights = np.ones((16, 16), dtype=np.int64)
    samples[7, 9] += 3
    weights[7, 9] = 5
    assert model.pair_sad(windows, samples, weights, (0, 0, 0, 0)) == 15


def test_refinement_term():
    # gH0 = 2, gH1 = 1: tempH = 1, vx = 15 and R = (96 c + 4831) >> 5
    windows = ramp_windows(4, 0, 2, 300)
    terms = model.pair_terms(windows, (0, 0, 0, 0))
    assert int(terms["sums"][0][0, 0]) == 36
    assert int(terms["sums"][3][0, 0]) == 6 * (2 * 244 + 242 + 240 + 238 + 236)
    refined = model.refine(terms)
    assert refined[0, 0] == 234 and refined[0, 15] == 279
    weights = np.zeros((16, 16), dtype=np.int64)
    weights[0, 0] = weights[0, 15] = 1
    assert model.pair_sad(windows, np.zeros((16, 16)), weights, (0, 0, 0, 0)) == 513


def test_clipping_of_refined_average():
    windows = ramp_windows(0, 0, 0, 0)
    windows[0][25, 28] = 1023
    refined = model.refine(model.pair_terms(windows, (0, 0, 0, 0)))
    assert refined.min() >= 0 and refined.max() <= 1023

# ----------------------------------------------------------------------
# Scalar restatement of the arithmetic against the vector form
# ----------------------------------------------------------------------


def scalar_sad(windows, samples, weights, vectors):
    x0, y0, x1, y1 = vectors

    def p(r, x, y):
        vx, vy = (x0, y0) if r == 0 else (x1, y1)
        return int(windows[r][25 + vy + y][28 + vx + x])

    def sign(value):
        return (value > 0) - (value < 0)

    pixel = {}
    for y in range(16):
        for x in range(16):
            gh = [(p(r, x + 1, y) >> 2) - (p(r, x - 1, y) >> 2) for r in (0, 1)]
            gv = [(p(r, x, y + 1) >> 2) - (p(r, x, y - 1) >> 2) for r in (0, 1)]
            pixel[x, y] = (p(0, x, y), p(1, x, y), gh, gv)

    offsets = {}
    for j in range(4):
        for i in range(4):
            s_gx2 = s_gy2 = s_gxgy = s_gxdi = s_gydi = 0
            for wy in range(4 * j - 1, 4 * j + 5):
                for wx in range(4 * i - 1, 4 * i + 5):
                    p0, p1, gh, gv = pixel[min(max(wx, 0), 15), min(max(wy, 0), 15)]
                    temp_h = (gh[0] + gh[1]) >> 1
                    temp_v = (gv[0] + gv[1]) >> 1
                    s_gx2 += abs(temp_h)
                    s_gy2 += abs(temp_v)
                    s_gxgy += sign(temp_v) * temp_h
                    s_gxdi -= sign(temp_h) * (p0 - p1)
                    s_gydi -= sign(temp_v) * (p0 - p1)
            vx = max(-15, min(15, (s_gxdi << 2) >> (s_gx2.bit_length() - 1))) if s_gx2 > 0 else 0
            vy = (max(-15, min(15, ((s_gydi << 2) - ((vx * s_gxgy) >> 1)) >> (s_gy2.bit_length() - 1)))
                  if s_gy2 > 0 else 0)
            offsets[i, j] = vx, vy

    sad = 0
    for (x, y), (p0, p1, gh, gv) in pixel.items():
        vx, vy = offsets[x // 4, y // 4]
        refined = max(0, min(1023, (((p0 + p1) << 4) + 16 + vx * (gh[0] - gh[1]) + vy * (gv[0] - gv[1])) >> 5))
        sad += int(weights[y][x]) * abs(refined - int(samples[y][x]))
    return sad


def test_scalar_agreement():
    generator = random.Random(7)
    for trial in range(4):
        base = np.array([[generator.randrange(1024) for _ in range(72)] for _ in range(66)])
        windows = [base, np.roll(base, (1, -2), axis=(0, 1)) // (1 + trial)]
        samples = np.array([[generator.randrange(1024) for _ in range(16)] for _ in range(16)])
        weights = np.array([[generator.randrange(64) for _ in range(16)] for _ in range(16)])
        vectors = tuple(generator.randint(-20, 20) for _ in range(4))
        assert model.pair_sad(windows, samples, weights, vectors) == scalar_sad(windows, samples, weights, vectors)

# ----------------------------------------------------------------------
# Check blocks of ITU-T H.266 clause 8.5.6.5 at full pel
# ----------------------------------------------------------------------


def check_block_a():
    columns = np.arange(model.WINDOW_COLUMNS)
    windows = [np.tile(8 * columns, (model.WINDOW_ROWS, 1)), np.tile(4 * columns, (model.WINDOW_ROWS, 1))]
    return windows, np.zeros((16, 16), dtype=np.int64), np.ones((16, 16), dtype=np.int64), (0, 0, 0, 0)


def check_block_b():
    row, column = np.mgrid[0:model.WINDOW_ROWS, 0:model.WINDOW_COLUMNS]
    windows = [(37 * row ** 2 + 11 * column ** 2 + 5 * row * column) % 1024,
               (13 * row ** 2 + 29 * column ** 2 + 3 * row * column + 100) % 1024]
    y, x = np.mgrid[0:16, 0:16]
    return windows, (3 * (16 * y + x)) % 1024, (x + y) % 64, (3, -2, -5, 4)


def one_pair_cost(windows, samples, weights, vectors, lanes):
    """Cost of a one-pair block at lambda 0 through the whole unit."""
    unit = flag_unit(lanes=lanes)
    unit.cand(model.lambda_packet(0))
    unit.load_tile(windows)
    unit.load_source(samples, weights)
    unit.cand(model.header_packet(0x0A, 1, (0, 0, 0, 0)))
    unit.cand(model.pair_packet(vectors))
    return unit.results[-1] & model.MAX_COST


def test_check_block_a():
    windows, samples, weights, vectors = check_block_a()
    terms = model.pair_terms(windows, vectors)
    vx, vy = (int(v) for v in terms["offsets"][0, 0])
    refined = int(model.refine(terms)[0, 0])
    costs = [one_pair_cost(windows, samples, weights, vectors, lanes) for lanes in (2, 4, 8)]
    print(f"block A: cost {costs} (28'h{costs[0]:07X}), subblock (0,0) vx {vx} vy {vy}, pixel (0,0) R {refined}")
    assert costs == [54272] * 3
    assert (vx, vy) == (-15, 0)
    assert refined == 167


def test_check_block_b():
    costs = [one_pair_cost(*check_block_b(), lanes) for lanes in (2, 4, 8)]
    print(f"block B: cost {costs} (28'h{costs[0]:07X})")
    assert costs == [1036920] * 3


# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------


def test_test_mode_segments():
    # window column 27 + x + 7 s: strip 1 of x = 0 starts at sample 10 of word 2
    assert model.segment((0, 0), 18)[:2] == (2, 10)
    assert model.segment((0, 0), 17)[:2] == (2, 3)
    assert model.segment((-27, 0), 0)[:2] == (0, 0)
    assert model.segment((27, 0), 35)[:2] == (5, 1)
    assert model.segment((-20, 3), 18) == (1, 2, 3 * 27 + 1, 3 * 27 + 0)


def test_gradient_field_reads():
    terms = {name: np.zeros((16, 16), dtype=np.int64) for name in model.FIELD_NAMES}
    terms["p0"][0, 0], terms["p1"][0, 0] = 1023, 5
    terms["gx0"][0, 0], terms["gy0"][0, 0], terms["gx1"][0, 0], terms["gy1"][0, 0] = -1, 255, -255, 3
    pixel = model.pixel_word(terms, 0, 0)
    assert (pixel >> 33) & 0x7FF == 0x7FF and (pixel >> 22) & 0x7FF == 0xFF and pixel & 0x7FF == 3
    assert model.read_pixel(pixel << 64, 1) == [1023, 5, -1, 255, -255, 3]

    # the top two bits of each gradient field are never read
    top = sum(3 << (low + 9) for low in (33, 22, 11, 0))
    assert model.read_pixel(pixel ^ top, 0) == [1023, 5, -1, 255, -255, 3]


def scalar_strip_sums(footprints):
    """Sums and offsets of every subblock from the terms of the strip that owns its window columns."""

    def sign(value):
        return (value > 0) - (value < 0)

    all_sums = np.zeros((5, 4, 4), dtype=np.int64)
    offsets = np.zeros((4, 4, 2), dtype=np.int64)
    for j in range(4):
        for i in range(4):
            strip = i // 2
            sums = [0] * 5
            for wy in range(4 * j - 1, 4 * j + 5):
                for wx in range(4 * i - 1, 4 * i + 5):
                    x, y = min(max(wx, 0), 15) + 1, min(max(wy, 0), 15) + 1
                    f0, f1 = (footprints[strip][r] for r in (0, 1))
                    gh = [(int(f[y][x + 1]) >> 2) - (int(f[y][x - 1]) >> 2) for f in (f0, f1)]
                    gv = [(int(f[y + 1][x]) >> 2) - (int(f[y - 1][x]) >> 2) for f in (f0, f1)]
                    temp_h = (gh[0] + gh[1]) >> 1
                    temp_v = (gv[0] + gv[1]) >> 1
                    diff = int(f0[y][x]) - int(f1[y][x])
                    for k, term in enumerate((abs(temp_h), abs(temp_v), sign(temp_v) * temp_h,
                                              -sign(temp_h) * diff, -sign(temp_v) * diff)):
                        sums[k] += term
            all_sums[:, j, i] = sums
            offsets[j, i] = model.solve(*sums)
    return all_sums, offsets


def test_test_mode_strips():
    generator = random.Random(11)
    for trial in range(3):
        tile_data = generator.getrandbits(120)
        vectors = tuple(generator.randint(-27, 27) if k % 2 == 0 else generator.randint(-24, 24) for k in range(4))
        footprints = model.test_footprints(tile_data, vectors)
        assert not footprints[0, :, :, 11:].any() and not footprints[1, :, :, :7].any()
        terms = model.test_pair_terms(tile_data, vectors)
        sums, offsets = scalar_strip_sums(footprints)
        assert (np.array(terms["sums"]) == sums).all()
        assert (terms["offsets"] == offsets).all()
        for strip in range(2):
            p0, gx0, gy0 = model.gradients(footprints[strip, 0])
            columns = slice(8 * strip, 8 * strip + 8)
            assert (terms["p0"][:, columns] == p0[:, columns]).all()
            assert (terms["gx0"][:, columns] == gx0[:, columns]).all()


# ----------------------------------------------------------------------
# Packets and blocks
# ----------------------------------------------------------------------


def test_result_packet_layout():
    assert model.result_packet(0xBEEF, 2, 3, True, 0x123) == 0x8BEEF22100000123
    assert model.status_packet(True, False, 0xFFFF, 2600) == 0x9800FFFF00000A28
    assert model.status_packet(True, False, 0xFFDF, 2600, fault_seen=True) == 0x9A00FFDF00000A28


def test_block_rules():
    unit = model.MotionSearch()
    for table in range(2):
        for address in range(64):
            unit.cand(model.rate_packet(table, address, (address << 14) | address))
    windows = [np.full((66, 72), 512), np.full((66, 72), 512)]
    unit.load_tile(windows)
    unit.load_source(np.full((16, 16), 510), np.full((16, 16), 1))
    unit.cand(model.pair_packet((0, 0, 0, 0)))
    unit.cand(model.header_packet(0x1234, 3, (-64, 63, 0, 0)))
    unit.cand(model.pair_packet((28, 0, 0, 0)))
    unit.cand(0xE000000000000000)
    unit.cand(model.header_packet(0x4321, 1, (0, 0, 0, 0)))
    unit.cand(model.lambda_packet(256))
    unit.cand(model.pair_packet((1, 1, 0, 0)))
    unit.cand(model.pair_packet((0, 0, 0, 0)))
    # pair 1: rate 63 + 62 + 0 + 0 at lambda 256, SAD 2 * 256
    # pair 2: rate 63 + 63 at the same lambda
    assert unit.results == [model.result_packet(0x1234, 1, 3, False, 512 + 125)]


def flag_unit(variants=(), lanes=4):
    unit = model.MotionSearch(variants, lanes=lanes)
    for table in range(2):
        for address in range(64):
            unit.cand(model.rate_packet(table, address, 0))
    return unit


def flag_block(unit, tag, pairs):
    windows = [np.full((66, 72), 512), np.full((66, 72), 512)]
    unit.load_tile(windows)
    unit.load_source(np.full((16, 16), 510), np.full((16, 16), 1))
    unit.cand(model.header_packet(tag, len(pairs), (0, 0, 0, 0)))
    for pair in pairs:
        unit.cand(model.pair_packet(pair))
    return unit.results[-1]


def test_out_of_range_flag():
    # every in-range pair costs 2 * 256 at lambda 0
    inside = (27, -24, -27, 24)
    outside = [(28, 0, 0, 0), (0, 25, 0, 0), (0, 0, -28, 0), (0, 0, 0, -25)]
    unit = flag_unit()
    assert flag_block(unit, 1, [outside[i % 4] for i in range(16)]) == model.result_packet(1, 0, 16, True,
                                                                                          model.MAX_COST)
    assert flag_block(unit, 2, [outside[i % 4] for i in range(15)] + [inside]) == model.result_packet(2, 15, 16,
                                                                                                      False, 512)
    assert flag_block(unit, 3, [inside] + [outside[i % 4] for i in range(15)]) == model.result_packet(3, 0, 16,
                                                                                                      False, 512)
    assert flag_block(unit, 4, [inside]) == model.result_packet(4, 0, 1, False, 512)
    assert flag_block(unit, 5, [outside[3]]) == model.result_packet(5, 0, 1, True, model.MAX_COST)
    earlier = flag_unit(["range_flag_any"])
    assert flag_block(earlier, 2, [outside[0], inside]) == model.result_packet(2, 1, 2, True, 512)

# ----------------------------------------------------------------------
# Memory test status
# ----------------------------------------------------------------------


def test_fault_seen():
    unit = model.MotionSearch()
    status = model.bist_packet(model.BIST_STATUS)
    unit.cand(status)
    unit.faults = {5}
    unit.cand(model.bist_packet(model.BIST_START))
    unit.cand(status)
    unit.faults = set()
    unit.cand(model.bist_packet(model.BIST_START))
    unit.cand(status)
    unit.reset()
    unit.cand(status)
    unit.cand(model.bist_packet(model.BIST_START))
    unit.cand(status)
    assert unit.statuses == [model.status_packet(False, False, 0, 0),
                             model.status_packet(True, False, 0xFFDF, 0, fault_seen=True),
                             model.status_packet(True, False, 0xFFFF, 0, fault_seen=True),
                             model.status_packet(False, False, 0, 0),
                             model.status_packet(True, False, 0xFFFF, 0)]


# ----------------------------------------------------------------------
# Eight lanes
# ----------------------------------------------------------------------


def test_lane_layouts():
    assert [model.pair_interval(lanes) for lanes in (2, 4, 8)] == [128, 64, 32]
    four, eight = model.Layout(4), model.Layout(8)
    assert (four.words, four.word_samples, four.word_bits, len(four.macros)) == (396, 12, 128, 16)
    assert (eight.words, eight.word_samples, eight.word_bits, len(eight.macros)) == (198, 24, 256, 22)
    assert eight.flag("u_grad0_low") == 8 and eight.flag("u_source3_high") == 19 and eight.flag("u_rate1") == 21
    assert four.flag("u_grad1") == 9 and four.flag("u_source2") == 12 and four.flag("u_rate0") == 14


def test_wide_window_words():
    window = np.arange(66 * 72).reshape(66, 72) % 1024
    word = model.window_word(window, 4, lanes=8)
    assert model.unpack_window_word(word, lanes=8) == list(window[1, 24:48])
    assert word >> 240 == 0
    assert [model.bank_place(index) for index in range(6)] == [(0, 0), (1, 0), (0, 1), (1, 1), (0, 2), (1, 2)]
    assert model.bank_place(197) == (1, 98)


def test_wide_segments():
    # window column 27 + x: 0 reads words 0 and 1, 24 to 30 lie in word 1 and read words 1 and 2
    assert model.wide_segment((-27, 0), 0)[:2] == (3 * 24, 0)
    assert model.wide_segment((0, 0), 0)[:2] == (3 * 24 + 1, 3)
    assert model.wide_segment((3, 0), 0)[:2] == (3 * 24 + 1, 6)
    assert model.wide_segment((27, 0), 0)[:2] == (3 * 24 + 1, 30)
    first, _, even, odd = model.wide_segment((0, 0), 1)
    assert (first, even, odd) == (76, 38, 38)


def test_wide_buffer_places():
    assert [model.source_place(beat, 8) for beat in range(5)] == [("low", 0), ("high", 0), ("low", 1), ("high", 1),
                                                                  ("low", 2)]
    assert model.gradient_place(5, 3, 8) == ("high", 6, 1)
    assert model.gradient_place(12, 3, 8) == ("high", 7, 0)
    assert model.gradient_place(12, 3, 4) == (None, 32 + 6 + 1, 0)
    # pass 2 reads gradient word k beside source word k of the same half
    for lanes in (4, 8):
        for cycle, pixels in enumerate(model.pass_order(lanes)):
            for x, y in pixels:
                half, word, _ = model.gradient_place(x, y, lanes)
                assert word == cycle
                if lanes == 8:
                    assert model.source_place(4 * y + x // 4, 8) == (half, cycle)
    assert sorted(p for pixels in model.pass_order(8) for p in pixels) == [(x, y) for x in range(16) for y in range(16)]


def test_costs_do_not_depend_on_lanes():
    generator = random.Random(3)
    windows = [np.array([[generator.randrange(1024) for _ in range(72)] for _ in range(66)]) for _ in range(2)]
    samples = np.array([[generator.randrange(1024) for _ in range(16)] for _ in range(16)])
    weights = np.array([[generator.randrange(64) for _ in range(16)] for _ in range(16)])
    results = []
    for lanes in (4, 8):
        unit = flag_unit()
        unit.layout = model.Layout(lanes)
        unit.cand(model.lambda_packet(300))
        unit.load_tile(windows)
        unit.load_source(samples, weights)
        unit.cand(model.header_packet(0x88, 3, (1, 2, 3, 4)))
        for pair in ((1, 2, 3, 4), (-5, 6, 7, -8), (27, -24, 0, 28)):
            unit.cand(model.pair_packet(pair))
        results.append((unit.results, [item["cost"] for item in unit.pair_costs()]))
    assert results[0] == results[1]


def test_wide_pass_flags():
    unit = model.MotionSearch(lanes=8)
    unit.faults = {19}
    unit.cand(model.bist_packet(model.BIST_START))
    unit.cand(model.bist_packet(model.BIST_STATUS))
    assert unit.statuses == [model.status_packet(True, False, 0x3FFFFF & ~(1 << 19), 0, fault_seen=True)]


if __name__ == "__main__":
    checks = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for check in checks:
        try:
            check()
        except AssertionError as error:
            failed += 1
            print(f"{check.__name__}: failed {error}")
    print(f"{len(checks) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
