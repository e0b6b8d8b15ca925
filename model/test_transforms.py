import numpy as np
import pytest

import gingham_model as g

BITREV5 = np.array([g.bitrev(i, 5) for i in range(32)])
BITREV7 = np.array([g.bitrev(i, 7) for i in range(128)])

# Error bounds in LSB of the final scale: (largest, 99th percentile, rms). The floor of every
# block-floating-point shift is a bias of up to one LSB a sample, and the later stages gather it
# into a few bins (the zero frequency, or line 0 and column 0 after the inverse), hence the wide
# largest bound.
FORWARD_BOUNDS = (96, 16, 5)
ROW_BOUNDS = (24, 16, 4)
INVERSE_BOUNDS = (160, 16, 6)


def _within(error, bounds):
    error = np.abs(error)
    largest, percentile, rms = bounds
    return (error.max() <= largest and np.percentile(error, 99) <= percentile
            and np.sqrt((error ** 2).mean()) <= rms)


def _forward_error(x, rows=tuple(range(32))):
    spectrum = g.forward_transform(x, rows)
    exact = np.fft.fft2(x)[BITREV5][:, BITREV7] / 2 ** spectrum.exponent
    return spectrum, (spectrum.re + 1j * spectrum.im) - exact


@pytest.mark.parametrize('seed', range(4))
def test_forward_2d_against_numpy(seed):
    rng = np.random.default_rng(seed)
    amplitude = (16192, 8000, 1000, 16192)[seed]
    x = rng.integers(-amplitude, amplitude + 1, (32, 128))
    spectrum, error = _forward_error(x)
    assert _within(error, FORWARD_BOUNDS)
    assert all(p.saturations == 0 for p in spectrum.passes)


def test_forward_row_passes_against_numpy():
    rng = np.random.default_rng(10)
    x = rng.integers(-16192, 16193, (32, 128))
    spectrum = g.forward_transform(x)
    rows = spectrum.passes[6]
    exponent = sum(p.sh for p in spectrum.passes[:7])
    exact = np.fft.fft(x, axis=1)[:, BITREV7] / 2 ** exponent
    error = (rows.re + 1j * rows.im) - exact
    assert _within(error, ROW_BOUNDS)


def test_strip_row_skipping_equals_full_transform():
    rng = np.random.default_rng(11)
    x = np.zeros((32, 128), dtype=np.int64)
    x[8:24] = rng.integers(-16000, 16001, (16, 128))
    full = g.forward_transform(x)
    skipped = g.forward_transform(x, g.STRIP_ROWS)
    assert np.array_equal(full.re, skipped.re) and np.array_equal(full.im, skipped.im)
    assert [p.m for p in full.passes] == [p.m for p in skipped.passes]
    assert skipped.passes[6].rows == g.STRIP_ROWS
    assert not skipped.passes[6].re[:8].any() and not skipped.passes[6].re[24:].any()
    _, error = _forward_error(x, g.STRIP_ROWS)
    assert _within(error, FORWARD_BOUNDS)


def test_impulse_and_constant_are_exact():
    impulse = np.zeros((32, 128), dtype=np.int64)
    impulse[0, 0] = 1000
    spectrum = g.forward_transform(impulse)
    assert (spectrum.re == 1000 >> spectrum.exponent).all() and not spectrum.im.any()
    constant = np.full((32, 128), 16192, dtype=np.int64)
    spectrum = g.forward_transform(constant)
    expected = np.zeros((32, 128), dtype=np.int64)
    expected[0, 0] = 16192 * 4096 >> spectrum.exponent
    assert np.array_equal(spectrum.re, expected)


@pytest.mark.parametrize('seed', range(4))
def test_inverse_2d_against_numpy(seed):
    rng = np.random.default_rng(20 + seed)
    amplitude = (32767, 20000, 3000, 32768)[seed]
    pr, pi = rng.integers(-amplitude, amplitude, (2, 32, 128))
    product = g.Spectrum(pr, pi, g.max_magnitude(pr, pi))
    inverse = g.inverse_transform(product)
    natural = np.zeros((32, 128), dtype=complex)
    natural[np.ix_(BITREV5, BITREV7)] = pr + 1j * pi
    exact = np.fft.ifft2(natural) * 4096 / 2 ** inverse.exponent
    rows = list(g.INVERSE_ROWS)
    error = ((inverse.re + 1j * inverse.im) - exact)[rows]
    assert _within(error, INVERSE_BOUNDS)
    assert all(p.saturations == 0 for p in inverse.passes)
    assert inverse.passes[-1].rows == g.INVERSE_ROWS
    assert not inverse.re[10:23].any()


def test_forward_then_inverse_recovers_input():
    rng = np.random.default_rng(30)
    x = rng.integers(-16000, 16001, (32, 128))
    spectrum = g.forward_transform(x)
    product = g.Spectrum(spectrum.re, spectrum.im, spectrum.m)
    inverse = g.inverse_transform(product)
    scale = 2.0 ** (spectrum.exponent + inverse.exponent) / 4096
    rows = list(g.INVERSE_ROWS)
    error = inverse.re[rows] * scale - x[rows]
    assert np.abs(error[1:, 1:]).max() <= 64
    assert np.abs(inverse.im[rows]).max() * scale <= 600


def test_pass_shift_follows_previous_m():
    rng = np.random.default_rng(31)
    x = rng.integers(-16192, 16193, (32, 128))
    spectrum = g.forward_transform(x)
    passes = spectrum.passes
    assert passes[0].sh == 0
    for before, after in zip(passes, passes[1:]):
        assert after.sh == g.shift_for(before.m)
        assert after.m == g.max_magnitude(after.re[list(after.rows)], after.im[list(after.rows)])
