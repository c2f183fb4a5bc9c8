# ======================================================================
# motion_search_model.py   Transaction model of the motion search unit
# ======================================================================

from collections import deque

import numpy as np

# ----------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------

WINDOW_ROWS    = 66
WINDOW_COLUMNS = 72
WORDS          = 396
WORD_SAMPLES   = 12
ANCHOR_ROW     = 25
ANCHOR_COLUMN  = 28
RANGE_X        = 27
RANGE_Y        = 24
MAX_COST       = 0xFFFFFFF
SOURCE_BEATS   = 64
RATE_ENTRIES   = 64

HEADER = 0x1
PAIR   = 0x2
LAMBDA = 0x3
RATE   = 0x4
BIST   = 0x5
RESULT = 0x8
STATUS = 0x9

BIST_START  = 0
BIST_STATUS = 1

# ----------------------------------------------------------------------
# Lane counts
# ----------------------------------------------------------------------

# Wrapper instances in the order of the BIST pass flags. Two and four
# lanes share the four-lane unit's memories, and eight lanes is the
# derivative motion_search_x8 with its wider set.
REFERENCE_MACROS = [f"u_ref{reference}_tile{tile}_{bank}" for reference in range(2) for tile in range(2)
                    for bank in ("even", "odd")]
MACRO_NAMES = {
    4: REFERENCE_MACROS + ["u_grad0", "u_grad1"] + [f"u_source{entry}" for entry in range(4)]
       + ["u_rate0", "u_rate1"],
    8: REFERENCE_MACROS + [f"u_grad{slot}_{half}" for slot in range(2) for half in ("low", "high")]
       + [f"u_source{entry}_{half}" for entry in range(4) for half in ("low", "high")] + ["u_rate0", "u_rate1"],
}


class Layout:
    """Reference words, buffer words and pass flags at one lane count."""

    def __init__(self, lanes):
        if lanes not in (2, 4, 8):
            raise ValueError(f"lane count {lanes} is not one of 2, 4 and 8")
        wide = lanes == 8
        self.lanes = lanes
        self.word_samples = 24 if wide else 12
        self.word_bits = 256 if wide else 128
        self.word_index_bits = 8 if wide else 9
        self.row_words = WINDOW_COLUMNS // self.word_samples
        self.words = WINDOW_ROWS * self.row_words
        self.macros = MACRO_NAMES[8 if wide else 4]
        self.pair_interval = 256 // lanes
        self.pair_words = 32 if wide else 64

    def flag(self, name):
        return self.macros.index(name)


def pair_interval(lanes):
    return Layout(lanes).pair_interval

# ----------------------------------------------------------------------
# Field helpers
# ----------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_vectors(field):
    return tuple(signed(field >> shift, 7) for shift in (21, 14, 7, 0))


def pack_vectors(x0, y0, x1, y1):
    field = 0
    for component in (x0, y0, x1, y1):
        field = (field << 7) | (component & 0x7F)
    return field


def floor_log2(value):
    return value.bit_length() - 1


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def in_range(vectors, limit_x=RANGE_X, limit_y=RANGE_Y):
    x0, y0, x1, y1 = vectors
    return all(abs(x) <= limit_x for x in (x0, x1)) and all(abs(y) <= limit_y for y in (y0, y1))

# ----------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------


def header_packet(tag, pairs, predictors):
    return (HEADER << 60) | (tag << 44) | ((pairs - 1) << 40) | pack_vectors(*predictors)


def pair_packet(vectors):
    return (PAIR << 60) | pack_vectors(*vectors)


def lambda_packet(value):
    return (LAMBDA << 60) | value


def rate_packet(table, address, entry):
    return (RATE << 60) | (table << 40) | (address << 32) | entry


def bist_packet(operation):
    return (BIST << 60) | operation


def result_packet(tag, best, pairs, out_of_range, cost):
    return (RESULT << 60) | (tag << 44) | (best << 40) | ((pairs - 1) << 36) | (int(out_of_range) << 32) | cost


def status_packet(done, running, passed, cycles, fault_seen=False):
    return ((STATUS << 60) | (int(done) << 59) | (int(running) << 58) | (int(fault_seen) << 57) | (passed << 32)
            | cycles)

# ----------------------------------------------------------------------
# Tile and source packing
# ----------------------------------------------------------------------


def window_word(window, word, lanes=4):
    """Word ``row * row_words + n``: columns ``word_samples * n`` on, sample i in bits 10i+9:10i."""
    layout = Layout(lanes)
    row, column = divmod(word, layout.row_words)
    data = 0
    for i in range(layout.word_samples):
        data |= int(window[row][layout.word_samples * column + i]) << (10 * i)
    return data


def unpack_window_word(data, lanes=4):
    return [(data >> (10 * i)) & 0x3FF for i in range(Layout(lanes).word_samples)]


def bank_place(word):
    """Bank (0 even, 1 odd) and bank address of a window word, at every lane count."""
    return word & 1, word >> 1


def source_beat(samples, weights, beat):
    row, quarter = divmod(beat, 4)
    data = 0
    for i in range(4):
        column = 4 * quarter + i
        data |= ((int(weights[row][column]) << 10) | int(samples[row][column])) << (16 * i)
    return data


def source_place(beat, lanes=4):
    """Macro half (None for the single macro of an entry) and word of source beat b."""
    if lanes != 8:
        return None, beat
    row, quarter = divmod(beat, 4)
    return ("low", "high")[quarter & 1], 2 * row + quarter // 2


def gradient_place(x, y, lanes=4):
    """Macro half (None for the single macro of a slot), word and pixel slot of block pixel (x, y)."""
    if lanes != 8:
        return None, 32 * (x // 8) + 2 * y + (x % 8) // 4, x % 4
    return ("low", "high")[(x % 8) // 4], 2 * y + x // 8, x % 4


def pass_order(lanes=4):
    """Pixels of each pass-1 cycle, which pass 2 reads back in the same order."""
    if lanes != 8:
        return [[(8 * strip + 4 * group + i, row) for i in range(4)]
                for strip in range(2) for row in range(16) for group in range(2)]
    return [[(8 * half + i, row) for i in range(8)] for row in range(16) for half in range(2)]

# ----------------------------------------------------------------------
# Pass 1: predictions, gradients, sums, solve
# ----------------------------------------------------------------------

# Flow offset limit and window rows or columns of each subblock
OFFSET_LIMIT = 15
SUBBLOCK_WINDOW = [[clip3(0, 15, 4 * index + step) for step in range(-1, 5)] for index in range(4)]


def predictions(windows, vectors, wrap=False):
    """18x18 footprint of each reference, index [y + 1][x + 1]."""
    x0, y0, x1, y1 = vectors
    result = []
    for window, (x, y) in zip(windows, ((x0, y0), (x1, y1))):
        rows = np.arange(ANCHOR_ROW + y - 1, ANCHOR_ROW + y + 17)
        columns = np.arange(ANCHOR_COLUMN + x - 1, ANCHOR_COLUMN + x + 17)
        if wrap:
            rows %= WINDOW_ROWS
            columns %= WINDOW_COLUMNS
        result.append(np.asarray(window, dtype=np.int64)[np.ix_(rows, columns)])
    return result


def gradients(footprint):
    """Centre samples and the 9-bit gradients gH and gV of one footprint."""
    center = footprint[1:17, 1:17]
    quarter = footprint >> 2
    gx = quarter[1:17, 2:18] - quarter[1:17, 0:16]
    gy = quarter[2:18, 1:17] - quarter[0:16, 1:17]
    return center, gx, gy


def subblock_sum(term):
    """Sums of a 16x16 term over each subblock's 6x6 window, index [j][i]."""
    term = np.asarray(term, dtype=np.int64)
    sums = np.zeros((4, 4), dtype=np.int64)
    for j in range(4):
        for i in range(4):
            sums[j, i] = term[np.ix_(SUBBLOCK_WINDOW[j], SUBBLOCK_WINDOW[i])].sum()
    return sums


def correlation_terms(p0, p1, gx0, gy0, gx1, gy1):
    """tempH, tempV and diff of every pixel."""
    return (gx0 + gx1) >> 1, (gy0 + gy1) >> 1, p0 - p1


def correlation_sums(temp_h, temp_v, diff):
    """sGx2, sGy2, sGxGy, sGxdI and sGydI of every subblock, each index [j][i]."""
    sign_h = np.sign(temp_h)
    sign_v = np.sign(temp_v)
    terms = (np.abs(temp_h), np.abs(temp_v), sign_v * temp_h, -sign_h * diff, -sign_v * diff)
    return [subblock_sum(term) for term in terms]


def solve(s_gx2, s_gy2, s_gxgy, s_gxdi, s_gydi):
    s_gx2, s_gy2, s_gxgy, s_gxdi, s_gydi = (int(s) for s in (s_gx2, s_gy2, s_gxgy, s_gxdi, s_gydi))
    limit = OFFSET_LIMIT
    vx = clip3(-limit, limit, (s_gxdi << 2) >> floor_log2(s_gx2)) if s_gx2 > 0 else 0
    vy = clip3(-limit, limit, ((s_gydi << 2) - ((vx * s_gxgy) >> 1)) >> floor_log2(s_gy2)) if s_gy2 > 0 else 0
    return vx, vy


def pair_terms(windows, vectors, wrap=False):
    p0_full, p1_full = predictions(windows, vectors, wrap)
    p0, gx0, gy0 = gradients(p0_full)
    p1, gx1, gy1 = gradients(p1_full)
    return flow_terms(p0, p1, gx0, gy0, gx1, gy1)


def flow_terms(p0, p1, gx0, gy0, gx1, gy1, sums=None):
    """Pass-1 fields, subblock sums and offsets. ``sums`` replaces the sums formed from the fields."""
    if sums is None:
        sums = correlation_sums(*correlation_terms(p0, p1, gx0, gy0, gx1, gy1))
    offsets = np.zeros((4, 4, 2), dtype=np.int64)
    for j in range(4):
        for i in range(4):
            offsets[j, i] = solve(*(s[j, i] for s in sums))
    return dict(p0=p0, p1=p1, gx0=gx0, gy0=gy0, gx1=gx1, gy1=gy1, sums=sums, offsets=offsets)

# ----------------------------------------------------------------------
# Pass 2: refinement and distortion
# ----------------------------------------------------------------------


def refined_value(p0, p1, gx0, gy0, gx1, gy1, vx, vy):
    """Refined two-sided average before the clip."""
    return (((p0 + p1) << 4) + 16 + vx * (gx0 - gx1) + vy * (gy0 - gy1)) >> 5


def refined_sum(terms):
    """Refined two-sided average of the block before the clip."""
    vx = np.repeat(np.repeat(terms["offsets"][:, :, 0], 4, axis=0), 4, axis=1)
    vy = np.repeat(np.repeat(terms["offsets"][:, :, 1], 4, axis=0), 4, axis=1)
    return refined_value(terms["p0"], terms["p1"], terms["gx0"], terms["gy0"], terms["gx1"], terms["gy1"], vx, vy)


def refine(terms):
    return np.clip(refined_sum(terms), 0, 1023)


def pair_sad(windows, source_samples, source_weights, vectors, wrap=False, offsets=None):
    terms = pair_terms(windows, vectors, wrap)
    if offsets is not None:
        terms["offsets"] = offsets
    refined = refine(terms)
    samples = np.asarray(source_samples, dtype=np.int64)
    weights = np.asarray(source_weights, dtype=np.int64)
    return int((weights * np.abs(refined - samples)).sum())

# ----------------------------------------------------------------------
# Rate and cost
# ----------------------------------------------------------------------


def rate_index(difference, wrap=False):
    return (abs(difference) & 63) if wrap else min(abs(difference), 63)


def pair_rate(tables, vectors, predictors, wrap=False):
    total = 0
    for reference in range(2):
        x, y = vectors[2 * reference], vectors[2 * reference + 1]
        px, py = predictors[2 * reference], predictors[2 * reference + 1]
        horizontal = tables[reference][rate_index(x - px, wrap)]
        vertical = tables[reference][rate_index(y - py, wrap)]
        if horizontal is None or vertical is None:
            raise ValueError("rate table entry read before it was written")
        total += (horizontal & 0x3FFF) + ((vertical >> 14) & 0x3FFF)
    return total


def pair_cost(sad, lambda_value, rate):
    return sad + ((lambda_value * rate) >> 8)

# ----------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------

# Cycles of a pair's reference reads, counted from its first read
READ_CYCLES = [*range(0, 10), *range(11, 34, 2), *range(34, 38), *range(39, 58, 2)]
STRIP_READS = 18

# Fields of one pixel in a gradient word: low bit, written width, read width, signed.
# Gradients are written sign-extended to 11 bits, and pass 2 reads their low 9 bits.
GRADIENT_FIELDS = ((54, 10, 10, False), (44, 10, 10, False), (33, 11, 9, True), (22, 11, 9, True),
                   (11, 11, 9, True), (0, 11, 9, True))
FIELD_NAMES     = ("p0", "p1", "gx0", "gy0", "gx1", "gy1")


def fold(data, address, write, enable, address_bits, width):
    """A disabled macro's word: bit i of the data XOR bit i mod (A + 2) of {address, write, enable}."""
    key_bits = address_bits + 2
    key = (address << 2) | (write << 1) | enable
    pattern = 0
    for i in range(width):
        pattern |= ((key >> (i % key_bits)) & 1) << i
    return data ^ pattern


def segment(vector, read):
    """First word, offset in it, and even and odd bank addresses of one reference read."""
    x, y = vector
    strip, row = divmod(read, STRIP_READS)
    column = ANCHOR_COLUMN - 1 + x + 7 * strip
    first, offset = divmod(column, WORD_SAMPLES)
    window_row = ANCHOR_ROW - 1 + y + row
    even = min(first + (first & 1), 4)
    odd = first + 1 - (first & 1)
    return first, offset, 3 * window_row + even // 2, 3 * window_row + odd // 2


def test_footprints(tile_data, vectors):
    """The footprints that the lanes of each strip see in test mode, index [strip][reference][y + 1][x + 1].

    Strip 0 reads block columns -1 to 9 and strip 1 columns 6 to 16, 11
    samples a read, of which the high word supplies up to ten.
    """
    samples = unpack_window_word(tile_data)
    footprints = np.zeros((2, 2, 18, 18), dtype=np.int64)
    for reference in range(2):
        vector = vectors[2 * reference:2 * reference + 2]
        for read in range(2 * STRIP_READS):
            strip, row = divmod(read, STRIP_READS)
            last = read in (STRIP_READS - 1, 2 * STRIP_READS - 1)
            following = STRIP_READS if last else read + 1
            enable = int(read + 1 < len(READ_CYCLES) and READ_CYCLES[read + 1] == READ_CYCLES[read] + 1)
            first, offset, _, _ = segment(vector, read)
            _, _, even, odd = segment(vector, following)
            keys = [fold(0, address, 0, enable, 8, 10) for address in (even, odd)]
            low = [sample ^ keys[first & 1] for sample in samples]
            high = [sample ^ keys[1 - (first & 1)] for sample in samples[:10]]
            joined = low + high
            footprints[strip, reference, row, 7 * strip:7 * strip + 11] = joined[offset:offset + 11]
    return footprints


def test_pair_terms(tile_data, vectors):
    """Pass 1 in test mode: each strip forms its fields and its subblocks' sums from its own footprints.

    Strip s writes the fields of columns 8s to 8s + 7, and the sums of
    subblock columns 2s and 2s + 1 take the terms of strip s alone.
    """
    fields = [np.zeros((16, 16), dtype=np.int64) for _ in range(6)]
    sums = [np.zeros((4, 4), dtype=np.int64) for _ in range(5)]
    footprints = test_footprints(tile_data, vectors)
    for strip in range(2):
        p0, gx0, gy0 = gradients(footprints[strip, 0])
        p1, gx1, gy1 = gradients(footprints[strip, 1])
        strip_fields = (p0, p1, gx0, gy0, gx1, gy1)
        columns = slice(8 * strip, 8 * strip + 8)
        for field, value in zip(fields, strip_fields):
            field[:, columns] = value[:, columns]
        subblocks = slice(2 * strip, 2 * strip + 2)
        for total, value in zip(sums, correlation_sums(*correlation_terms(*strip_fields))):
            total[:, subblocks] = value[:, subblocks]
    return flow_terms(*fields, sums=sums)


def pixel_word(terms, row, x):
    """The 64-bit slot of pixel (x, row) in a gradient word."""
    pixel = 0
    for (low, bits, _, _), name in zip(GRADIENT_FIELDS, FIELD_NAMES):
        pixel |= (int(terms[name][row, x]) & ((1 << bits) - 1)) << low
    return pixel


def read_pixel(data, lane):
    """P0, P1, gH0, gV0, gH1 and gV1 as pass 2 reads them from slot ``lane`` of a gradient word."""
    slot = data >> (64 * lane)
    return [signed(slot >> low, bits) if is_signed else (slot >> low) & ((1 << bits) - 1)
            for low, _, bits, is_signed in GRADIENT_FIELDS]


def refined_pixel(terms, data, lane, row, x):
    """Clipped refined average of a pixel read from a gradient word."""
    vx, vy = (int(v) for v in terms["offsets"][row // 4, x // 4])
    return clip3(0, 1023, refined_value(*read_pixel(data, lane), vx, vy))


def word_pixels(word):
    """Row and columns of the four pixels of a gradient word, and the source word read with it."""
    strip, row, group = word >> 5, (word >> 1) & 15, word & 1
    return row, [8 * strip + 4 * group + lane for lane in range(4)], 4 * row + 2 * strip + group


def gradient_word(terms, word):
    row, columns, _ = word_pixels(word)
    data = 0
    for lane, x in enumerate(columns):
        data |= pixel_word(terms, row, x) << (64 * lane)
    return data


def test_pair_sad(terms, source_data):
    """Pass 2 in test mode: every read returns the last pass-1 word and the last source beat, folded."""
    last_word = gradient_word(terms, 63)
    sad = 0
    for beat in range(64):
        enable = int(beat < 63)
        following = beat + 1 if enable else 0
        grad = fold(last_word, following, 0, enable, 6, 256)
        source = fold(source_data, word_pixels(following)[2], 0, enable, 7, 64)
        row, columns, _ = word_pixels(beat)
        for lane, x in enumerate(columns):
            refined = refined_pixel(terms, grad, lane, row, x)
            pixel = (source >> (16 * lane)) & 0xFFFF
            sad += (pixel >> 10) * abs(refined - (pixel & 0x3FF))
    return sad


def test_pair_rate(rate_entry, vectors, predictors):
    """Rate in test mode: the horizontal capture sees the vertical index, the vertical one the horizontal index."""
    total = 0
    for reference in range(2):
        x, y = vectors[2 * reference], vectors[2 * reference + 1]
        px, py = predictors[2 * reference], predictors[2 * reference + 1]
        total += fold(rate_entry, rate_index(y - py), 0, 1, 6, 28) & 0x3FFF
        total += (fold(rate_entry, rate_index(x - px), 0, 0, 6, 28) >> 14) & 0x3FFF
    return total

# ----------------------------------------------------------------------
# Test mode at eight lanes
# ----------------------------------------------------------------------

# Cycles of a pair's 18 reads at eight lanes, counted from its first read
WIDE_READ_CYCLES = [*range(0, 10), *range(11, 26, 2)]
WIDE_FOLLOWED = frozenset(read for read in range(17) if WIDE_READ_CYCLES[read + 1] == WIDE_READ_CYCLES[read] + 1)


def wide_segment(vector, read):
    """First word, offset in it, and even and odd bank addresses of read k (row k - 1) at eight lanes."""
    x, y = vector
    start = ANCHOR_COLUMN - 1 + x
    word = min(start // 24, 1)
    first = 3 * (ANCHOR_ROW - 1 + y + read) + word
    even, odd = (first, first + 1) if first % 2 == 0 else (first + 1, first)
    return first, start - 24 * word, even // 2, odd // 2


def wide_test_footprints(tile_data, vectors):
    """The footprint that the lanes see in test mode, index [reference][y + 1][x + 1].

    Read 17 takes the key of a read of row 17, three words further on.
    """
    samples = unpack_window_word(tile_data, 8)
    footprints = np.zeros((2, 18, 18), dtype=np.int64)
    for reference in range(2):
        vector = vectors[2 * reference:2 * reference + 2]
        for read in range(18):
            enable = int(read in WIDE_FOLLOWED)
            first, offset, _, _ = wide_segment(vector, read)
            _, _, even, odd = wide_segment(vector, read + 1)
            keys = [fold(0, address, 0, enable, 8, 10) for address in (even, odd)]
            low = [sample ^ keys[first & 1] for sample in samples]
            high = [sample ^ keys[1 - (first & 1)] for sample in samples]
            footprints[reference, read] = (low + high)[offset:offset + 18]
    return footprints


def wide_gradient_word(terms, word, half):
    """Word k of a gradient macro at eight lanes: row k / 2, columns 8 (k mod 2) + 4 half + i."""
    row, h = divmod(word, 2)
    data = 0
    for lane in range(4):
        data |= pixel_word(terms, row, 8 * h + 4 * half + lane) << (64 * lane)
    return data


def wide_test_pair_sad(terms, source_data):
    """Pass 2 in test mode: each macro returns its word 31 and the last source beat, folded."""
    last = [wide_gradient_word(terms, 31, half) for half in range(2)]
    sad = 0
    for beat in range(32):
        enable = int(beat < 31)
        following = beat + 1 if enable else 0
        source = fold(source_data, following, 0, enable, 7, 64)
        row, h = divmod(beat, 2)
        for half in range(2):
            grad = fold(last[half], following, 0, enable, 6, 256)
            for lane in range(4):
                refined = refined_pixel(terms, grad, lane, row, 8 * h + 4 * half + lane)
                pixel = (source >> (16 * lane)) & 0xFFFF
                sad += (pixel >> 10) * abs(refined - (pixel & 0x3FF))
    return sad


def test_pair_sad_of(tile_data, source_data, vectors, lanes=4):
    """A pair's distortion in test mode at either memory set."""
    if lanes != 8:
        return test_pair_sad(test_pair_terms(tile_data, vectors), source_data)
    footprints = wide_test_footprints(tile_data, vectors)
    p0, gx0, gy0 = gradients(footprints[0])
    p1, gx1, gy1 = gradients(footprints[1])
    return wide_test_pair_sad(flow_terms(p0, p1, gx0, gy0, gx1, gy1), source_data)

# ----------------------------------------------------------------------
# Whole unit
# ----------------------------------------------------------------------


class MotionSearch:
    """Transaction model: ports in, result and status packets out.

    Costs are in packet order on the candidate port, which is the order
    of acceptance. ``variants`` names deliberate deviations, used only to
    show that a stimulus tells the right behaviour from a wrong one.

    With ``test_mode`` every macro read returns the fold of the wrapper's
    inputs in the capture cycle. This holds for a pair that runs alone: no
    other pair in the passes, and no transfer on ref_ or src_ and no RATE
    packet from its acceptance to its cost.
    """

    VARIANTS = {
        "lambda_leak",       # last three pairs of a block take the next lambda
        "rate_early",        # a RATE right after a PAIR reaches that pair
        "rate_wrap",         # rate index wraps at 64 instead of saturating
        "header_override",   # a header inside an open block restarts it
        "orphan_pair",       # a pair without a block joins the next block
        "range_narrow",      # limits one smaller than specified
        "range_wide",        # limits one larger, window addresses wrap
        "tie_latest",        # the latest pair wins a tie
        "range_flag_any",    # out-of-range flag set by any pair out of range
        "bist_keeps_buffers",
        "bist_keeps_rates",
        "reset_keeps_lambda",
        "reset_clears_rates",
        "reset_start_writes",  # a BIST start taken at R writes word 0 of the rate tables
        "offsets_zero",      # pass 2 reads every offset before the solve
        "offsets_stale",     # pass 2 reads the offsets of the pair two before
    }

    def __init__(self, variants=(), test_mode=False, lanes=4):
        unknown = set(variants) - self.VARIANTS
        if unknown:
            raise ValueError(f"unknown variants {sorted(unknown)}")
        self.variants = set(variants)
        self.test_mode = test_mode
        self.layout = Layout(lanes)
        self.last_ref_data = None
        self.last_src_data = None
        self.last_rate_entry = None
        self.rate_tables = [[None] * RATE_ENTRIES for _ in range(2)]
        self.faults = set()
        self.results = []
        self.solved = []
        self.statuses = []
        self.block_log = []
        self.reset()

    # ------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------

    def reset(self, taken=()):
        """Reset. ``taken`` lists the packets that cand_ took at edge R, which have no effect."""
        if "reset_start_writes" in self.variants and bist_packet(BIST_START) in taken:
            for table in self.rate_tables:
                table[0] = 0
        self.tiles = deque()
        self.tile_words = [dict(), dict()]
        self.sources = deque()
        self.source_beats = []
        self.block = None
        self.orphans = []
        self.recent_pairs = []
        self.pairs_since_close = 2
        self.bist_done = False
        self.pass_flags = 0
        self.fault_seen = False
        if "reset_keeps_lambda" not in self.variants or not hasattr(self, "lambda_value"):
            self.lambda_value = 0
        if "reset_clears_rates" in self.variants:
            self.rate_tables = [[0] * RATE_ENTRIES for _ in range(2)]

    # ------------------------------------------------------------------
    # Reference and source ports
    # ------------------------------------------------------------------

    def ref_word(self, side, word, data, last):
        self.last_ref_data = data
        layout = self.layout
        if word < layout.words:
            self.tile_words[side][word] = data
        if last:
            windows = []
            for side_words in self.tile_words:
                window = np.zeros((WINDOW_ROWS, WINDOW_COLUMNS), dtype=np.int64)
                for index, value in side_words.items():
                    row, column = divmod(index, layout.row_words)
                    first = layout.word_samples * column
                    window[row, first:first + layout.word_samples] = unpack_window_word(value, layout.lanes)
                windows.append(window)
            self.tiles.append(windows)
            self.tile_words = [dict(), dict()]

    def load_tile(self, windows):
        words = self.layout.words
        for side in range(2):
            for word in range(words):
                self.ref_word(side, word, window_word(windows[side], word, self.layout.lanes),
                              side == 1 and word == words - 1)

    def src_beat(self, data, last):
        self.last_src_data = data
        self.source_beats.append(data)
        if last:
            samples = np.zeros((16, 16), dtype=np.int64)
            weights = np.zeros((16, 16), dtype=np.int64)
            for beat, value in enumerate(self.source_beats):
                row, quarter = divmod(beat, 4)
                for i in range(4):
                    pixel = (value >> (16 * i)) & 0xFFFF
                    samples[row, 4 * quarter + i] = pixel & 0x3FF
                    weights[row, 4 * quarter + i] = pixel >> 10
            self.sources.append((samples, weights))
            self.source_beats = []

    def load_source(self, samples, weights):
        for beat in range(SOURCE_BEATS):
            self.src_beat(source_beat(samples, weights, beat), beat == SOURCE_BEATS - 1)

    # ------------------------------------------------------------------
    # Candidate port
    # ------------------------------------------------------------------

    def cand(self, packet):
        kind = packet >> 60
        previous_pair = self.recent_pairs[-1] if self.recent_pairs else None
        self.recent_pairs = []
        if kind == HEADER:
            self._header(packet)
        elif kind == PAIR:
            self._pair(packet)
        elif kind == LAMBDA:
            self.lambda_value = packet & 0xFFFF
            self._leak_lambda()
        elif kind == RATE:
            table = (packet >> 40) & 1
            address = (packet >> 32) & 0x3F
            entry = packet & 0xFFFFFFF
            self.rate_tables[table][address] = entry
            self.last_rate_entry = entry
            if "rate_early" in self.variants and previous_pair is not None and previous_pair["legal"]:
                previous_pair["rate"] = self._rate(previous_pair["vectors"], previous_pair["predictors"])
                self._refresh(previous_pair["block"])
        elif kind == BIST:
            if packet & 1 == BIST_START:
                self._bist()
            else:
                self.statuses.append(self.status())

    def status(self, cycles=0):
        return status_packet(self.bist_done, False, self.pass_flags, cycles, self.fault_seen)

    def _header(self, packet):
        if self.block is not None and "header_override" not in self.variants:
            return
        self.block = dict(tag=(packet >> 44) & 0xFFFF, count=((packet >> 40) & 0xF) + 1,
                          predictors=unpack_vectors(packet & 0xFFFFFFF), pairs=[])
        orphans, self.orphans = self.orphans, []
        for orphan in orphans:
            self._pair(orphan)

    def _pair(self, packet):
        if self.block is None:
            if "orphan_pair" in self.variants:
                self.orphans.append(packet)
            return
        vectors = unpack_vectors(packet & 0xFFFFFFF)
        if "range_narrow" in self.variants:
            legal = in_range(vectors, RANGE_X - 1, RANGE_Y - 1)
        elif "range_wide" in self.variants:
            legal = in_range(vectors, RANGE_X + 1, RANGE_Y + 1)
        else:
            legal = in_range(vectors)
        pair = dict(vectors=vectors, predictors=self.block["predictors"], legal=legal,
                    lambda_value=self.lambda_value, rate=None, block=self.block)
        self.pairs_since_close += 1
        if self.test_mode:
            pair["folded"] = (self.last_ref_data, self.last_src_data, self.last_rate_entry)
            if legal and None in pair["folded"]:
                raise ValueError("a pair in test mode needs a tile word, a source beat and a RATE packet first")
            pair["rate"] = test_pair_rate(self.last_rate_entry, vectors, self.block["predictors"]) if legal else 0
        else:
            pair["rate"] = self._rate(vectors, self.block["predictors"]) if legal else 0
        self.block["pairs"].append(pair)
        self.recent_pairs = [pair]
        if len(self.block["pairs"]) == self.block["count"]:
            self._close()

    def _rate(self, vectors, predictors):
        return pair_rate(self.rate_tables, vectors, predictors, "rate_wrap" in self.variants)

    def _leak_lambda(self):
        if "lambda_leak" not in self.variants or not self.block_log or self.pairs_since_close >= 2:
            return
        last = self.block_log[-1]
        for pair in last["pairs"][-3 + self.pairs_since_close:]:
            pair["lambda_value"] = self.lambda_value
        self._refresh(last)

    def _refresh(self, block):
        if "index" in block:
            self.results[block["index"]] = self._result(block)

    def _close(self):
        block = self.block
        self.block = None
        if not self.tiles or not self.sources:
            raise ValueError("block closed before its tile pair and source block were loaded")
        block["windows"] = self.tiles.popleft()
        block["source"] = self.sources.popleft()
        block["index"] = len(self.results)
        for pair in block["pairs"] if "offsets_stale" in self.variants else []:
            solved = np.zeros((4, 4, 2), dtype=np.int64)
            if pair["legal"]:
                solved = pair_terms(block["windows"], pair["vectors"])["offsets"]
            pair["stale"] = self.solved[-2] if len(self.solved) > 1 else np.zeros((4, 4, 2), dtype=np.int64)
            self.solved.append(solved)
        self.block_log.append(block)
        self.pairs_since_close = 0
        self.results.append(self._result(block))

    def _result(self, block):
        wrap = "range_wide" in self.variants
        costs = []
        for pair in block["pairs"]:
            if not pair["legal"]:
                pair["sad"] = None
                pair["cost"] = MAX_COST
                costs.append(MAX_COST)
                continue
            if self.test_mode:
                tile_data, source_data, _ = pair["folded"]
                pair["sad"] = test_pair_sad_of(tile_data, source_data, pair["vectors"], self.layout.lanes)
            else:
                offsets = None
                if "offsets_zero" in self.variants:
                    offsets = np.zeros((4, 4, 2), dtype=np.int64)
                elif "offsets_stale" in self.variants:
                    offsets = pair["stale"]
                pair["sad"] = pair_sad(block["windows"], block["source"][0], block["source"][1], pair["vectors"],
                                       wrap, offsets)
            pair["cost"] = pair_cost(pair["sad"], pair["lambda_value"], pair["rate"])
            costs.append(pair["cost"])
        block["costs"] = costs
        best = 0
        for index, cost in enumerate(costs):
            if cost < costs[best] or (cost == costs[best] and "tie_latest" in self.variants):
                best = index
        if "range_flag_any" in self.variants:
            out_of_range = any(not pair["legal"] for pair in block["pairs"])
        else:
            out_of_range = not any(pair["legal"] for pair in block["pairs"])
        return result_packet(block["tag"], best, block["count"], out_of_range, costs[best])

    def pair_costs(self):
        """Every pair of every closed block, in acceptance order, as the argmin takes it."""
        return [dict(tag=block["tag"], index=index, count=block["count"], legal=pair["legal"], sad=pair["sad"],
                     rate=pair["rate"], cost=pair["cost"])
                for block in self.block_log for index, pair in enumerate(block["pairs"])]

    # ------------------------------------------------------------------
    # Memory test
    # ------------------------------------------------------------------

    def _bist(self):
        if self.block is not None:
            raise ValueError("BIST start with an open block waits for its result; send it after the block")
        if "bist_keeps_buffers" not in self.variants:
            self.tiles.clear()
            self.sources.clear()
        self.tile_words = [dict(), dict()]
        self.source_beats = []
        if "bist_keeps_rates" not in self.variants:
            self.rate_tables = [[0] * RATE_ENTRIES for _ in range(2)]
        self.bist_done = True
        self.pass_flags = ((1 << len(self.layout.macros)) - 1) & ~sum(1 << macro for macro in self.faults)
        self.fault_seen = self.fault_seen or bool(self.faults)
