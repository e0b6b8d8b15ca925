import math

import numpy as np
import pytest

import gingham_model as g


# ROMS

def test_twiddle_rom_values():
    assert tuple(g.TWIDDLE[0]) == (16384, 0)
    assert tuple(g.TWIDDLE[16]) == (11585, -11585)
    assert tuple(g.TWIDDLE[32]) == (0, -16384)
    assert tuple(g.TWIDDLE[48]) == (-11585, -11585)
    for e in range(64):
        exact = (16384 * math.cos(2 * math.pi * e / 128), -16384 * math.sin(2 * math.pi * e / 128))
        for stored, value in zip(g.TWIDDLE[e], exact):
            assert abs(stored - value) <= 0.5
            # a value this close to a tie would make the ROM depend on the rounding rule
            assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6 or value == math.floor(value)


def test_window_values():
    assert list(g.WINDOW_V) == [2, 21, 57, 103, 152, 198, 234, 253, 253, 234, 198, 152, 103, 57, 21, 2]
    assert g.WINDOW_H[0] == 0 and g.WINDOW_H[63] == 255 and g.WINDOW_H[32] == 131 and g.WINDOW_H[1] == 0 and g.WINDOW_H[2] == 1
    assert list(g.WINDOW_H) == list(g.WINDOW_H[::-1])
    assert int(g.WINDOW_H.sum()) == 16320


# BUTTERFLY

def test_butterfly_against_complex_arithmetic():
    rng = np.random.default_rng(1)
    a = rng.integers(-8000, 8001, (2, 4000))
    b = rng.integers(-8000, 8001, (2, 4000))
    e = rng.integers(0, 64, 4000)
    wr, wi = g.TWIDDLE[e, 0], g.TWIDDLE[e, 1]
    lr, li, ur, ui, saturations = g.butterfly(a[0], a[1], b[0], b[1], wr, wi)
    t = (b[0] + 1j * b[1]) * (wr + 1j * wi) / 16384
    lower = a[0] + 1j * a[1] + t
    upper = a[0] + 1j * a[1] - t
    assert saturations == 0
    assert np.abs(lr - lower.real).max() <= 0.5 and np.abs(li - lower.imag).max() <= 0.5
    assert np.abs(ur - upper.real).max() <= 0.5 and np.abs(ui - upper.imag).max() <= 0.5
    assert np.array_equal(lr + ur, 2 * a[0]) and np.array_equal(li + ui, 2 * a[1])


def test_twiddle_product_rounds_half_up():
    # 8192 * 11585 / 16384 is exactly 5792.5
    lr, li, ur, ui, _ = g.butterfly(0, 0, 8192, 0, 11585, -11585)
    assert (lr, li, ur, ui) == (5793, -5792, -5793, 5792)
    lr, li, ur, ui, _ = g.butterfly(0, 0, -8192, 0, 11585, -11585)
    assert (lr, li, ur, ui) == (-5792, 5793, 5792, -5793)


def test_pass_shift_is_arithmetic_floor():
    re = np.zeros((32, 128), dtype=np.int64)
    im = np.zeros((32, 128), dtype=np.int64)
    re[4, 0], im[4, 0], re[4, 64], im[4, 64] = -3, 5, -7, 7
    out_re, out_im, _ = g.run_pass(re, im, 'row', 0, False, 1, [4])
    assert (out_re[4, 0], out_im[4, 0], out_re[4, 64], out_im[4, 64]) == (-2 - 4, 2 + 3, -2 + 4, 2 - 3)
    out_re, out_im, _ = g.run_pass(re, im, 'row', 0, False, 2, [4])
    assert (out_re[4, 0], out_im[4, 0]) == (-1 - 2, 1 + 1)


def test_unit_twiddle_returns_operand():
    values = np.arange(-32768, 32768, 7)
    tr = (values * 16384 - values * 0 + 8192) >> 14
    assert np.array_equal(tr, values)
    lr, li, ur, ui, _ = g.butterfly(0, 0, values, -values, 16384, 0)
    assert np.array_equal(lr, values) and np.array_equal(li, np.clip(-values, -32768, 32767))


def _review_pass(sh):
    """Forward row stage 2 pairs column 64 with column 80 under W[16] = exp(-j pi / 4)."""
    re = np.zeros((32, 128), dtype=np.int64)
    im = np.zeros((32, 128), dtype=np.int64)
    re[0, 64] = 14000
    re[0, 80], im[0, 80] = 14000, 14000
    _, lower, upper, exps = g._TABLES[(128, 2, False)]
    assert exps[list(lower).index(64)] == 16 and upper[list(lower).index(64)] == 80
    return g.run_pass(re, im, 'row', 2, False, sh, [0])


def test_review_vector_overflows_without_shift():
    tr = (14000 * 11585 - 14000 * -11585 + 8192) >> 14
    assert 14000 + tr == 33799
    re, im, saturations = _review_pass(0)
    assert re[0, 64] == 32767 and saturations == 1


def test_review_vector_in_range_with_pass_shift():
    sh = g.shift_for(14000)
    assert sh == 1
    re, im, saturations = _review_pass(sh)
    assert saturations == 0
    assert (re[0, 64], im[0, 64], re[0, 80], im[0, 80]) == (16899, 0, -2899, 0)


def test_shift_thresholds():
    assert [g.shift_for(m) for m in (0, 13573, 13574, 27146, 27147, 32768)] == [0, 0, 1, 1, 2, 2]


def test_shifted_inputs_never_exceed_threshold():
    m = np.arange(0, 32769)
    sh = np.where(m > 27146, 2, np.where(m > 13573, 1, 0))
    assert (m >> sh).max() == 13573
    assert (-m >> sh).min() == -13573


def test_worst_corner_saturates_by_one_lsb():
    # The threshold leaves 13573 * (1 + sqrt 2) = 32767.1, and the rounded twiddle adds half an LSB,
    # so the corner of the range reaches 32768 and the saturation clips one LSB.
    worst = 0
    for e in range(64):
        wr, wi = (int(v) for v in g.TWIDDLE[e])
        br, bi = 13573 * (1 if wr >= 0 else -1), 13573 * (-1 if wi >= 0 else 1)
        worst = max(worst, 13573 + ((br * wr - bi * wi + 8192) >> 14))
    assert worst == 32768
    lr, _, _, _, saturations = g.butterfly(13573, 0, 13573, 13573, 11585, -11585)
    assert lr == 32767 and saturations == 1


def test_random_full_scale_passes_never_saturate():
    rng = np.random.default_rng(2)
    for trial in range(6):
        x = rng.integers(-16192, 16193, (32, 128))
        if trial == 1:
            x = np.full((32, 128), 16192)
        spectrum = g.forward_transform(x)
        assert all(p.saturations == 0 for p in spectrum.passes)
        pr, pi = rng.integers(-32768, 32768, (2, 32, 128))
        inverse = g.inverse_transform(g.Spectrum(pr, pi, g.max_magnitude(pr, pi)))
        assert all(p.saturations == 0 for p in inverse.passes)


# PRODUCT

def test_product_shift_values():
    assert g.bit_length(0) == 0 and g.bit_length(32768) == 16 and g.bit_length(32767) == 15
    assert g.product_shift(0, 0) == 0
    assert g.product_shift(127, 127) == 0
    assert g.product_shift(32767, 32767) == 16
    assert g.product_shift(32768, 32768) == 18


@pytest.mark.parametrize('ms', [1, 255, 256, 4095, 13573, 16383, 16384, 32767, 32768])
@pytest.mark.parametrize('mb', [1, 256, 8191, 27146, 32767, 32768])
def test_product_never_saturates(ms, mb):
    values_s = [v for v in (ms, -ms, ms - 1, -(ms - 1)) if -32768 <= v <= 32767]
    values_b = [v for v in (mb, -mb, mb - 1, -(mb - 1)) if -32768 <= v <= 32767]
    combos = np.array(np.meshgrid(values_s, values_s, values_b, values_b)).reshape(4, -1)
    shape = (32, 128)
    count = combos.shape[1]
    tiles = -(-4096 // count)
    grid = [np.tile(row, tiles)[:4096].reshape(shape) for row in combos]
    strip = g.Spectrum(grid[0], grid[1], ms)
    band = g.Spectrum(grid[2], grid[3], mb)
    product, k = g.cross_power(strip, band)
    assert product.passes[0].saturations == 0
    exact_re = (grid[0] * grid[2] + grid[1] * grid[3]) >> k
    assert np.array_equal(product.re, exact_re)


def test_product_matches_conjugate_multiply():
    rng = np.random.default_rng(3)
    sr, si, br, bi = rng.integers(-20000, 20001, (4, 32, 128))
    strip = g.Spectrum(sr, si, g.max_magnitude(sr, si))
    band = g.Spectrum(br, bi, g.max_magnitude(br, bi))
    product, k = g.cross_power(strip, band)
    exact = (sr + 1j * si) * (br - 1j * bi)
    assert np.array_equal(product.re, exact.real.astype(np.int64) >> k)
    assert np.array_equal(product.im, exact.imag.astype(np.int64) >> k)


# FIT ARITHMETIC

def test_trunc_division():
    assert [g.tdiv(a, b) for a, b in ((7, 2), (-7, 2), (7, -2), (-7, -2), (0, 5))] == [3, -3, -3, 3, 0]


def test_sat16():
    assert g.sat16(40000) == 32767 and g.sat16(-40000) == -32768 and g.sat16(5) == 5
