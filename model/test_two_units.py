import numpy as np
import pytest

import gingham_model as g
import scene

UNITS = 2


# TWO-LANE ISSUE
# A cycle takes one group, a lower word w and its partner, and each of the two butterfly units takes
# one butterfly of it. For a paired address bit s >= 1 the partner is w ^ 2^(s-1) and unit j takes
# sample 2w + j with its partner; for s = 0 the partner is w ^ 1 and unit j takes the butterfly held
# whole in word w ^ j. Sample addresses are {row, col}, so a row pass pairs bit s = b of the column
# and a column pass bit s = b + 7.
def address_bit(axis, stage, inverse):
    levels = 7 if axis == 'row' else 5
    bit = stage if inverse else levels - 1 - stage
    return bit, (bit if axis == 'row' else bit + 7)


def pass_groups(axis, s, rows):
    """(lower word, partner word) of every cycle of a pass, row by row and word by word."""
    groups = []
    for row in (rows if axis == 'row' else range(g.ROWS)):
        for word in range(row * 64, row * 64 + 64):
            if s == 0 and word % 2 == 0:
                groups.append((word, word ^ 1))
            elif s > 0 and not word & (1 << (s - 1)):
                groups.append((word, word ^ (1 << (s - 1))))
    return groups


def lane_pairs(groups, s):
    """Lower and upper sample address of each unit, as arrays [cycle, unit]."""
    words = np.array([lower for lower, _ in groups], dtype=np.int64)[:, None]
    units = np.arange(UNITS, dtype=np.int64)[None, :]
    if s == 0:
        lower = 2 * (words ^ units)
        return lower, lower + 1
    lower = 2 * words + units
    return lower, lower ^ (1 << s)


def lane_exponent(index, b, inverse):
    """The engine's twiddle exponent for the lower sample's index along the transform."""
    if inverse:
        return (index & ((1 << b) - 1)) << (6 - b)
    shifted = (index >> (b + 1)) & 63
    return np.array([g.bitrev(int(value), 6) for value in shifted.ravel()], dtype=np.int64).reshape(index.shape)


def two_lane_pass(re, im, axis, stage, inverse, sh, rows):
    """One pass computed cycle by cycle, unit by unit, on flat sample addresses."""
    b, s = address_bit(axis, stage, inverse)
    lower, upper = lane_pairs(pass_groups(axis, s, rows), s)
    flat_re, flat_im = (re.ravel() >> sh), (im.ravel() >> sh)
    index = (lower % g.COLS) if axis == 'row' else (lower // g.COLS)
    exponent = lane_exponent(index, b, inverse)
    wr, wi = g.TWIDDLE[exponent, 0], g.TWIDDLE[exponent, 1]
    if inverse:
        wi = -wi
    lr, li, ur, ui, _ = g.butterfly(flat_re[lower], flat_im[lower], flat_re[upper], flat_im[upper], wr, wi)
    out_re = np.zeros(g.ROWS * g.COLS, dtype=np.int64)
    out_im = np.zeros(g.ROWS * g.COLS, dtype=np.int64)
    out_re[lower], out_im[lower], out_re[upper], out_im[upper] = lr, li, ur, ui
    return out_re.reshape(g.ROWS, g.COLS), out_im.reshape(g.ROWS, g.COLS), lower, upper


PASSES = [(axis, stage, inverse, rows)
          for axis, levels in (('row', 7), ('col', 5))
          for stage in range(levels)
          for inverse in (False, True)
          for rows in ((tuple(range(g.ROWS)), g.STRIP_ROWS, g.INVERSE_ROWS) if axis == 'row'
                       else (tuple(range(g.ROWS)),))]


def _pass_id(case):
    axis, stage, inverse, rows = case
    return f"{'inverse ' if inverse else ''}{axis} {stage}, {len(rows)} rows"


# PAIRING AND ARITHMETIC
@pytest.mark.parametrize('case', PASSES, ids=_pass_id)
def test_two_units_cover_every_butterfly_once(case):
    axis, stage, inverse, rows = case
    b, s = address_bit(axis, stage, inverse)
    lower, upper = lane_pairs(pass_groups(axis, s, rows), s)
    pairs = set(zip(lower.ravel().tolist(), upper.ravel().tolist()))
    written_rows = rows if axis == 'row' else range(g.ROWS)
    want = {(r * g.COLS + c, r * g.COLS + (c | (1 << b))) for r in written_rows for c in range(g.COLS)
            if not c & (1 << b)} if axis == 'row' else \
           {(r * g.COLS + c, (r | (1 << b)) * g.COLS + c) for r in range(g.ROWS) for c in range(g.COLS)
            if not r & (1 << b)}
    assert len(pairs) == lower.size == len(want)
    assert pairs == want


@pytest.mark.parametrize('case', PASSES, ids=_pass_id)
def test_two_unit_pass_equals_model(case):
    axis, stage, inverse, rows = case
    rng = np.random.default_rng(7 * stage + (3 if inverse else 0) + len(rows))
    re, im = rng.integers(-32768, 32768, (2, g.ROWS, g.COLS))
    sh = int(rng.integers(0, 3))
    want_re, want_im, _ = g.run_pass(re, im, axis, stage, inverse, sh, rows)
    got_re, got_im, _, _ = two_lane_pass(re, im, axis, stage, inverse, sh, rows)
    assert np.array_equal(got_re, want_re) and np.array_equal(got_im, want_im)


def test_two_unit_strip_equals_model():
    ref, frame = scene.frame_pair(3, 2.4, -5.3, 0.0)
    result = g.process_strip(frame, ref, 3)
    strip = g.strip_samples(frame, 3)
    re, im = strip.copy(), np.zeros_like(strip)
    forward = [p for p in result.passes if p.name.startswith('strip ')]
    for number, record in enumerate(forward):
        axis = 'row' if ' row ' in record.name else 'col'
        stage = int(record.name.split()[-1])
        rows = g.STRIP_ROWS if axis == 'row' else tuple(range(g.ROWS))
        re, im, _, _ = two_lane_pass(re, im, axis, stage, False, record.sh, rows)
        assert np.array_equal(re, record.re) and np.array_equal(im, record.im), record.name


# BANKS
# Every cycle reads one word from each SRAM of the source buffer and writes one to each SRAM of
# the destination, so the two words of a group lie in different banks, and every word of the
# pass's rows is read exactly once.
@pytest.mark.parametrize('case', PASSES, ids=_pass_id)
def test_two_unit_cycle_reads_one_word_a_bank(case):
    axis, stage, inverse, rows = case
    _, s = address_bit(axis, stage, inverse)
    groups = pass_groups(axis, s, rows)
    parity = [bin(word).count('1') & 1 for group in groups for word in group]
    assert all(a != b for a, b in zip(parity[0::2], parity[1::2]))
    words = sorted(word for group in groups for word in group)
    written_rows = rows if axis == 'row' else range(g.ROWS)
    assert words == sorted(row * 64 + w for row in written_rows for w in range(64))


# The strip's first row pass pairs columns c and c + 64; the four cycles of columns 8m to 8m + 7
# need one pixel word from each S0 SRAM, at bank col[6] and address {row[3:0], col[5:3]}.
def test_strip_first_pass_reads_a_pixel_word_every_four_cycles():
    _, s = address_bit('row', 0, False)
    groups = pass_groups('row', s, g.STRIP_ROWS)
    lower, upper = lane_pairs(groups, s)
    assert len(groups) == 512
    for start in range(0, len(groups), 4):
        words = set()
        for cycle in range(start, start + 4):
            for sample in np.concatenate([lower[cycle], upper[cycle]]):
                row, col = divmod(int(sample), g.COLS)
                words.add((col >> 6, ((row - 8) << 3) | ((col >> 3) & 7)))
        assert sorted(bank for bank, _ in words) == [0, 1]


# The product takes two complex products a cycle: unit j multiplies sample 2w + j of S0 by the
# conjugate of the same sample of B1, so a cycle reads one SRAM of S0 and one of B1, both in the
# bank of w, and writes that bank of S1.
def test_two_unit_product_pairs_one_word_of_each_spectrum():
    ref, frame = scene.frame_pair(5, -3.0, 7.6, 0.0)
    band = g.band_spectrum(ref, 2)
    strip = g.strip_spectrum(frame, 2)
    product, k = g.cross_power(strip, band)
    words = np.arange(g.ROWS * g.COLS // 2, dtype=np.int64)[:, None]
    samples = 2 * words + np.arange(UNITS, dtype=np.int64)[None, :]
    sr, si = strip.re.ravel()[samples], strip.im.ravel()[samples]
    br, bi = band.re.ravel()[samples], band.im.ravel()[samples]
    pr = g.sat16((sr * br + si * bi) >> k)
    pi = g.sat16((si * br - sr * bi) >> k)
    assert np.array_equal(pr.ravel(), product.re.ravel()) and np.array_equal(pi.ravel(), product.im.ravel())
    banks = np.array([bin(int(word)).count('1') & 1 for word in words.ravel()])
    assert len(words) == 2048
    assert np.count_nonzero(banks == 0) == np.count_nonzero(banks == 1) == 1024


# SCHEDULE
# The specification's table (Memory use and schedule), butterflies and cycles with two units
PLAN_TABLE = {
    'band rows': (14336, 7168),
    'band columns': (10240, 5120),
    'strip rows': (7168, 3584),
    'strip columns': (10240, 5120),
    'product': (None, 2048),
    'inverse columns': (10240, 5120),
    'inverse rows': (8512, 4256),
}
MEAN_CYCLES = 128
TURNAROUND = 20
PASSES_AFTER_LAST_PIXEL = 25
PASSES_A_STRIP = 37
REFINEMENT_AND_FIT = 300
STRIP_INPUT = 1100


def _table_row(name):
    kind, axis = name.split()[0], name.split()[1]
    return f"{kind} {'rows' if axis == 'row' else 'columns'}"


def schedule_from_passes(passes, units):
    """Butterflies and cycles of each row of the plan's table, from the model's pass records."""
    table = {}
    for record in passes:
        if record.name == 'product':
            butterflies, cycles = None, g.ROWS * g.COLS // units
        else:
            axis = 'row' if ' row ' in record.name else 'col'
            stage = int(record.name.split()[-1])
            _, s = address_bit(axis, stage, record.name.startswith('inverse'))
            groups = len(pass_groups(axis, s, record.rows))
            butterflies = 2 * groups
            cycles = butterflies // units
        name = 'product' if record.name == 'product' else _table_row(record.name)
        done, spent = table.get(name, (0, 0))
        table[name] = (None if butterflies is None else done + butterflies, spent + cycles)
    return table


@pytest.fixture(scope='module')
def strip_passes():
    ref, frame = scene.frame_pair(2, 1.0, 4.0, 0.0)
    return g.process_strip(frame, ref, 4).passes


def test_two_unit_schedule_is_the_plans_table(strip_passes):
    assert len(strip_passes) == PASSES_A_STRIP
    assert schedule_from_passes(strip_passes, UNITS) == PLAN_TABLE


def test_one_unit_doubles_every_pass(strip_passes):
    two = schedule_from_passes(strip_passes, UNITS)
    one = schedule_from_passes(strip_passes, 1)
    assert {name: cycles for name, (_, cycles) in one.items()} == \
           {name: 2 * cycles for name, (_, cycles) in two.items()}


# The plan's totals with two units: about 20,900 cycles from the last pixel to the correction
# against the interface's 24,000, and about 34,700 a strip against 45,000.
def test_two_unit_latency_and_period_against_the_limits(strip_passes):
    table = schedule_from_passes(strip_passes, UNITS)
    after_pixel = sum(cycles for name, (_, cycles) in table.items() if not name.startswith('band'))
    band = MEAN_CYCLES + sum(cycles for name, (_, cycles) in table.items() if name.startswith('band'))
    latency = after_pixel + TURNAROUND * PASSES_AFTER_LAST_PIXEL + REFINEMENT_AND_FIT
    period = band + after_pixel + TURNAROUND * PASSES_A_STRIP + REFINEMENT_AND_FIT + STRIP_INPUT
    assert abs(latency - 20900) <= 100 and latency <= 24000
    assert abs(period - 34700) <= 100 and period <= 45000
