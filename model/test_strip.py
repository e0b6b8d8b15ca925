import hashlib

import numpy as np
import pytest

import gingham_model as g
import scene


@pytest.fixture(scope='module')
def retina():
    return scene.make_scene(1)


# MEANS AND SAMPLES

def test_strip_mean():
    frame = np.zeros((128, 128), dtype=np.uint8)
    frame[32:48] = 200
    frame[32, 0] = 255
    assert g.strip_mean(frame, 2) == (200 * 2048 + 55) >> 11 == 200
    frame[33:48, :] = 1
    assert g.strip_mean(frame, 2) == (200 * 127 + 255 + 15 * 128) >> 11


def test_band_mean_inside_frame():
    ref = np.zeros((128, 128), dtype=np.uint8)
    ref[:] = np.arange(128)[:, None]
    assert g.band_mean(ref, 3) == int(np.arange(40, 72).sum() * 128) >> 12
    assert g.band_mean(ref, 0) == (int(np.arange(0, 24).sum() * 128) * 87382) >> 28
    assert g.band_mean(ref, 7) == (int(np.arange(104, 128).sum() * 128) * 87382) >> 28


def test_end_band_mean_is_floor_for_equal_pixels():
    for value in range(256):
        assert (3072 * value * 87382) >> 28 == value
    sums = np.arange(0, 3072 * 255 + 1, dtype=np.int64)
    excess = ((sums * 87382) >> 28) - sums // 3072
    assert excess.min() == 0 and excess.max() == 1


def test_band_geometry_strip_0():
    ref = np.full((128, 128), 200, dtype=np.uint8)
    ref[:24] = 50
    samples = g.band_samples(ref, 0)
    assert g.band_mean(ref, 0) == 50
    assert not samples.any()
    ref[:24] = np.arange(24)[:, None] + 40
    samples = g.band_samples(ref, 0)
    mean = g.band_mean(ref, 0)
    assert mean == 51
    assert not samples[:8].any()
    expected = ((np.arange(24)[:, None] + 40 - mean) * g.WINDOW_H[None, :] * 255) >> 10
    assert np.array_equal(samples[8:], expected)


def test_band_geometry_strip_7():
    ref = np.full((128, 128), 30, dtype=np.uint8)
    ref[104:] = np.arange(24)[:, None] + 100
    samples = g.band_samples(ref, 7)
    mean = g.band_mean(ref, 7)
    assert mean == (int((np.arange(24) + 100).sum() * 128) * 87382) >> 28 == 111
    assert not samples[24:].any()
    expected = ((np.arange(24)[:, None] + 100 - mean) * g.WINDOW_H[None, :] * 255) >> 10
    assert np.array_equal(samples[:24], expected)


def test_inner_band_has_no_zero_rows():
    ref = np.full((128, 128), 90, dtype=np.uint8)
    ref[::2] = 110
    samples = g.band_samples(ref, 3)
    assert g.band_mean(ref, 3) == 100
    assert (samples[:, 64] != 0).all()


def test_strip_samples():
    frame = np.full((128, 128), 100, dtype=np.uint8)
    frame[16:32, 64] = 160
    samples = g.strip_samples(frame, 1)
    mean = g.strip_mean(frame, 1)
    assert not samples[:8].any() and not samples[24:].any()
    assert np.array_equal(samples[8:24, 64], ((160 - mean) * 255 * g.WINDOW_V) >> 10)
    assert samples[15, 10] == ((100 - mean) * int(g.WINDOW_H[10]) * int(g.WINDOW_V[7])) >> 10


def test_sample_range():
    frame = np.zeros((128, 128), dtype=np.uint8)
    frame[8, 63] = 255
    assert g.band_samples(frame, 0).max() == (255 * 255 * 255) >> 10 == 16192
    frame[:] = 255
    frame[8, 63] = 0
    assert g.band_samples(frame, 1).min() >= -16194


# PEAK SEARCH

def _correlation(points):
    re = np.zeros((32, 128), dtype=np.int64)
    im = np.zeros((32, 128), dtype=np.int64)
    for (row, col), value in points.items():
        re[row, col] = value
    return re, im


def test_search_order_covers_area_once():
    cells = {tuple(p) for p in g.SEARCH_ORDER}
    assert len(cells) == len(g.SEARCH_ORDER) == 19 * 67
    assert tuple(g.SEARCH_ORDER[0]) == (0, 0) and tuple(g.SEARCH_ORDER[-1]) == (31, 127)


@pytest.mark.parametrize('points, expected', [
    ({(0, 33): 100, (0, 96): 100}, (0, 33)),          # c + 1 before c + 64 in one cycle
    ({(0, 31): 100, (0, 97): 100}, (0, 31)),          # earlier cycle wins
    ({(0, 96): 100, (0, 97): 100}, (0, 96)),
    ({(5, 3): 100, (25, 3): 100}, (5, 3)),            # rows 0 to 9 before 23 to 31
    ({(25, 0): 100, (30, 0): 100}, (25, 0)),
    ({(3, 34): 1000, (3, 33): 10}, (3, 33)),          # dx = 34 is outside the area
    ({(12, 0): 1000, (9, 0): 10}, (9, 0)),            # row 12 is never searched
    ({}, (0, 0)),                                     # the first candidate loads the maximum
    ({(7, 5): -100, (7, 6): 100}, (7, 5)),            # equal magnitudes of either sign
])
def test_peak_order_and_tie_break(points, expected):
    re, im = _correlation(points)
    row, col, mag = g.peak_search(re, im)
    assert (row, col) == expected


def test_rejection_at_edges_and_peak_min():
    re, im = _correlation({(4, 33): 500})
    assert g.search(g.Spectrum(re, im, 0))['reason'] == 'edge'
    re, im = _correlation({(4, 95): 500})
    found = g.search(g.Spectrum(re, im, 0))
    assert found['reason'] == 'edge' and found['dx'] == -33
    re, im = _correlation({(23, 4): 500})
    found = g.search(g.Spectrum(re, im, 0))
    assert found['reason'] == 'edge' and found['dy'] == -9 and found['sy'] == -9 * 256
    re, im = _correlation({(8, 32): 500, (8, 31): 400, (8, 33): 100})
    assert g.search(g.Spectrum(re, im, 0), 250000)['ok']
    found = g.search(g.Spectrum(re, im, 0), 250001)
    assert found['reason'] == 'weak' and found['fx'] == 0 and found['sx'] == 32 * 256


# REFINEMENT

def test_parabola_offset():
    assert g.parabola_offset(100, 200, 100) == 0
    assert g.parabola_offset(0, 100, 100) == 128                      # vertex half a pixel right
    assert g.parabola_offset(100, 100, 0) == -128
    assert g.parabola_offset(0, 100, 150) == 128                      # 384 clamped
    assert g.parabola_offset(150, 100, 0) == -128
    assert g.parabola_offset(0, 100, 50) == 42                        # 6400 / 150 toward zero
    assert g.parabola_offset(50, 100, 0) == -42
    assert g.parabola_offset(100, 100, 100) == 0                      # flat
    assert g.parabola_offset(300, 100, 0) == 0                        # not a maximum
    assert g.parabola_offset(0, 10, 1000) == 0


def test_refinement_uses_wrapped_neighbourhood():
    re, im = _correlation({(0, 0): 100, (31, 0): 60, (1, 0): 20, (0, 127): 50, (0, 1): 50})
    found = g.search(g.Spectrum(re, im, 0))
    assert found['ok'] and (found['dy'], found['dx'], found['fx']) == (0, 0, 0)
    up, centre, down = 3600, 15000, 400
    assert found['fy'] == g.tdiv(128 * (down - up), 2 * centre - up - down) == -15
    assert found['sy'] == -15


def test_refinement_of_a_sampled_parabola():
    re = np.zeros((32, 128), dtype=np.int64)
    im = np.zeros((32, 128), dtype=np.int64)
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            value = 10 ** 8 - 2.25e6 * (j - 0.25) ** 2 - 1.75e6 * (i + 0.3) ** 2
            re[(5 + i) % 32, (120 + j) % 128] = int(round(np.sqrt(value)))
    found = g.search(g.Spectrum(re, im, 0))
    assert (found['dy'], found['dx']) == (5, -8)
    assert abs(found['fx'] - 64) <= 1 and abs(found['fy'] + 77) <= 1
    assert found['sx'] == -8 * 256 + found['fx']


# STRIPS ON SCENES

def test_identical_frames_give_zero_shift(retina):
    # The strip is tapered vertically and the band is not, so the vertical fraction of an
    # identical frame is not exactly zero (up to 100/256 line on this scene).
    ref = scene.sample(retina)
    for k in range(8):
        result = g.process_strip(ref, ref, k)
        assert result.ok and (result.dy, result.dx) == (0, 0)
        assert abs(result.fx) <= 8 and abs(result.fy) <= 128


@pytest.mark.parametrize('dy, dx, strips', [(3, -5, (0, 3, 7)), (-3, 7, (0, 3, 7)), (6, 12, (0, 3, 7)),
                                            (-8, -20, (0, 3)), (8, 20, (3, 7))])
def test_known_shift_recovered(retina, dy, dx, strips):
    ref = scene.sample(retina)
    moved = scene.sample(retina, dy, dx)
    for k in strips:
        result = g.process_strip(moved, ref, k)
        assert result.ok and (result.dy, result.dx) == (dy, dx)
        assert abs(result.sx - 256 * dx) <= 96 and abs(result.sy - 256 * dy) <= 96


def test_fractional_shift_refined(retina):
    ref = scene.sample(retina)
    moved = scene.sample(retina, 2.5, -4.25)
    result = g.process_strip(moved, ref, 4)
    assert result.ok
    assert abs(result.sx / 256 + 4.25) <= 0.3 and abs(result.sy / 256 - 2.5) <= 0.4


def test_review_mean_case_strip_0():
    rng = np.random.default_rng(4)
    ref = np.clip(np.round(100 + 10 * rng.standard_normal((128, 128))), 0, 255)
    ref[0:8] += 5
    ref[8:16] -= 5
    ref = np.clip(ref, 0, 255).astype(np.uint8)
    result = g.process_strip(ref, ref, 0)
    assert result.ok and (result.dy, result.dx) == (0, 0)


def test_pass_list_and_buffers(retina):
    ref = scene.sample(retina)
    result = g.process_strip(scene.sample(retina, 1, 2), ref, 2)
    names = [p.name for p in result.passes]
    assert len(names) == 37 and names[12] == 'strip row 0' and names[24] == 'product'
    assert [p.dest for p in result.passes[:12]] == ['B0', 'B1'] * 6
    assert result.passes[0].source == 'u_ref' and result.passes[12].source == 'S0'
    assert [p.dest for p in result.passes[12:24]] == ['S1', 'S0'] * 6
    assert result.passes[24].dest == 'S1'
    assert [p.dest for p in result.passes[25:]] == ['S0', 'S1'] * 6
    assert result.passes[0].sh == 0 and result.passes[12].sh == 0
    assert result.passes[25].sh == g.shift_for(result.passes[24].m)
    assert result.product_k == g.product_shift(result.passes[23].m, result.passes[11].m)


def _integer_canvas():
    # integer arithmetic only, so the pixels never depend on the floating-point library
    y, x = np.mgrid[0:160, 0:160].astype(np.int64)
    noise = ((x * 73856093) ^ (y * 19349663) ^ (x * y * 83492791)) % 41
    smooth = noise + np.roll(noise, 1, 0) + np.roll(noise, 1, 1) + np.roll(noise, (1, 1), (0, 1))
    vessel = np.where(np.abs(2 * x - y - 60) < 6, 40, 0)
    return np.clip(40 + smooth + (x + y) // 8 - vessel, 0, 255).astype(np.uint8)


GOLDEN_RESULT = (-768, 512, 334268090, 15)
GOLDEN_INVERSE = [(15, 10893), (0, 10926), (0, 11705), (0, 12425), (0, 13583), (1, 10575), (0, 10626),
                  (0, 13512), (0, 20792), (1, 18424), (1, 18434), (1, 18315), (1, 18283)]
GOLDEN_DIGEST = 'c4ba775874ba9c52'


def test_golden_strip():
    # Pins the model's output bit for bit. Changing the arithmetic on purpose changes these figures,
    # and every expected result given to the testbench must then be regenerated.
    canvas = _integer_canvas()
    ref = canvas[16:144, 16:144]
    moved = canvas[16 - 2:144 - 2, 16 + 3:144 + 3]
    result = g.process_strip(moved, ref, 4)
    digest = hashlib.sha256()
    for p in result.passes:
        digest.update(p.re.astype('<i8').tobytes())
        digest.update(p.im.astype('<i8').tobytes())
    assert (result.ok, result.dy, result.dx) == (True, 2, -3)
    assert (result.sx, result.sy, result.mag, result.product_k) == GOLDEN_RESULT
    assert [(p.sh, p.m) for p in result.passes][24:] == GOLDEN_INVERSE
    assert digest.hexdigest()[:16] == GOLDEN_DIGEST
