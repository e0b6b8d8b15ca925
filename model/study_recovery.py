import argparse
from functools import partial
from multiprocessing import Pool

import numpy as np

import gingham_model as g
import scene

SCENE_SEEDS = (11, 12, 13, 14, 15, 16)
VERTICAL_DX = (-21, -7, 0, 9, 20)
BEYOND_DY = (-12, -10, -9, 9, 10, 12)
HORIZONTAL_DX = (0, 4, 8, 12, 16, 20, 24, 26, 28, 30, 31, 32, 33, 34, 36, 40)
HORIZONTAL_DY = (-4, 0, 4)


def classify(result, dy, dx):
    if not result.ok:
        return 'rejected'
    return 'correct' if (result.dy, result.dx) == (dy, dx) else 'wrong'


# STUDY CASES

def vertical_cases(seed, texture=10.0):
    retina = scene.make_scene(seed, texture=texture)
    ref = scene.sample(retina)
    bands = {(k, taper): g.band_spectrum(ref, k, taper) for k in range(8) for taper in (False, True)}
    rows = []
    for dy in list(range(-8, 9)) + list(BEYOND_DY):
        for dx in VERTICAL_DX:
            moved = scene.sample(retina, dy, dx)
            for k in range(8):
                for taper in (False, True):
                    result = g.process_strip(moved, ref, k, band=bands[(k, taper)])
                    rows.append((taper, k, dy, dx, classify(result, dy, dx)))
    return rows


def horizontal_cases(seed, texture=10.0):
    retina = scene.make_scene(seed, texture=texture)
    ref = scene.sample(retina)
    bands = {k: g.band_spectrum(ref, k) for k in range(8)}
    rows = []
    for magnitude in HORIZONTAL_DX:
        for dx in sorted({magnitude, -magnitude}):
            for dy in HORIZONTAL_DY:
                moved = scene.sample(retina, dy, dx)
                for k in range(8):
                    result = g.process_strip(moved, ref, k, band=bands[k])
                    rows.append((magnitude, k, dy, dx, classify(result, dy, dx), result.mag))
    return rows


def fraction_cases(seed, texture=10.0):
    retina = scene.make_scene(seed, texture=texture)
    ref = scene.sample(retina)
    bands = {(k, taper): g.band_spectrum(ref, k, taper) for k in range(8) for taper in (False, True)}
    rng = np.random.default_rng(seed)
    rows = []
    for _ in range(12):
        dy, dx = rng.uniform(-6, 6), rng.uniform(-20, 20)
        moved = scene.sample(retina, dy, dx)
        for k in range(1, 7):
            for taper in (False, True):
                result = g.process_strip(moved, ref, k, band=bands[(k, taper)])
                if result.ok and abs(result.sx / 256 - dx) < 1 and abs(result.sy / 256 - dy) < 1:
                    rows.append((taper, result.sx / 256 - dx, result.sy / 256 - dy))
    for k in range(8):
        for taper in (False, True):
            result = g.process_strip(ref, ref, k, band=bands[(k, taper)])
            rows.append((taper, 'identical', result.fx / 256, result.fy / 256))
    return rows


# MEAN RULE CASE

def mean_case_frame(seed):
    rng = np.random.default_rng(seed)
    frame = 100 + 10 * rng.standard_normal((128, 128))
    frame[0:8] += 5
    frame[8:16] -= 5
    return np.clip(np.round(frame), 0, 255).astype(np.uint8)


MEAN_RULES = {
    'in-frame mean, outside zero (spec.)': (True, True),
    '32-line mean, outside zero': (False, True),
    'in-frame mean, outside as pixel 0': (True, False),
    '32-line mean, outside as pixel 0': (False, False),
}


def band_variant(ref, in_frame_mean, outside_zero):
    """Band 0 samples under the specification's rule or a naive one."""
    lines = g.band_lines(0)
    inside = lines >= 0
    pixels = np.zeros((32, 128), dtype=np.int64)
    pixels[inside] = ref[lines[inside]]
    mean = g.band_mean(ref, 0) if in_frame_mean else int(pixels.sum()) >> 12
    d = pixels - mean
    if outside_zero:
        d[~inside] = 0
    return (d * g.WINDOW_H[None, :] * 255) >> 10


def mean_case(seed):
    ref = mean_case_frame(seed)
    strip = g.strip_spectrum(ref, 0)
    area = np.zeros((32, 128), dtype=bool)
    area[g.SEARCH_ORDER[:, 0], g.SEARCH_ORDER[:, 1]] = True
    area[np.ix_((31, 0, 1), (127, 0, 1))] = False
    out = []
    for rule, (in_frame_mean, outside_zero) in MEAN_RULES.items():
        assert (band_variant(ref, True, True) == g.band_samples(ref, 0)).all()
        band = g.forward_transform(band_variant(ref, in_frame_mean, outside_zero), range(32),
                                   ('B1', 'B0'), 'u_ref', 'band')
        product, _ = g.cross_power(strip, band)
        corr = g.inverse_transform(product)
        found = g.search(corr)
        mags = g.magnitude(corr.re, corr.im)
        zero = int(mags[0, 0])
        out.append((rule, found['dy'], found['dx'], found['ok'], mags[area].max() / max(zero, 1)))
    return out


# REPORT

def share(rows, outcome):
    return 100.0 * sum(r == outcome for r in rows) / max(len(rows), 1)


def outcome_cells(rows):
    return f"{share(rows, 'correct'):6.1f} {share(rows, 'rejected'):6.1f} {share(rows, 'wrong'):6.1f}"


def report(vertical, horizontal, fractions, means, scenes, texture):
    print(f'Scene texture standard deviation {texture}')
    print(f'Vertical recovery, {scenes} scenes, dx in {VERTICAL_DX}, all eight strips')
    print('percent of strips: correct, rejected, wrong')
    print(f"{'dy':>4} | {'band flat (specification)':^20} | {'band Hann':^20}")
    for dy in list(range(-8, 9)) + list(BEYOND_DY):
        cells = [outcome_cells([r[4] for r in vertical if r[0] == taper and r[2] == dy]) for taper in (False, True)]
        print(f'{dy:4d} | {cells[0]} | {cells[1]}')
    print()
    print(f"{'strip':>5} | {'flat, |dy| <= 5':^20} | {'flat, |dy| 6..8':^20} | {'Hann, |dy| 6..8':^20}")
    for k in range(8):
        near = [r[4] for r in vertical if not r[0] and r[1] == k and abs(r[2]) <= 5]
        far = [r[4] for r in vertical if not r[0] and r[1] == k and 6 <= abs(r[2]) <= 8]
        far_hann = [r[4] for r in vertical if r[0] and r[1] == k and 6 <= abs(r[2]) <= 8]
        print(f'{k:5d} | {outcome_cells(near)} | {outcome_cells(far)} | {outcome_cells(far_hann)}')
    print()
    print(f'Horizontal recovery, band flat, {scenes} scenes, dy in {HORIZONTAL_DY}, all eight strips, both signs')
    print(f"{'|dx|':>4} | {'correct rejected wrong':^20}")
    for magnitude in HORIZONTAL_DX:
        print(f'{magnitude:4d} | {outcome_cells([r[4] for r in horizontal if r[0] == magnitude])}')
    correct = [r[5] for r in horizontal if r[4] == 'correct']
    wrong = [r[5] for r in horizontal if r[4] == 'wrong']
    print(f'peak magnitude of correct strips: smallest {min(correct):.3g}, median {np.median(correct):.3g};'
          f' of wrong ones: largest {max(wrong):.3g}, median {np.median(wrong):.3g}')
    print()
    print('Fraction, strips 1 to 6, random shifts |dy| < 6 and |dx| < 20, error in pixels')
    print(f"{'band':>6} | {'mean x':>7} {'rms x':>6} {'mean y':>7} {'rms y':>6} | identical frames: mean |fx| |fy|")
    for taper in (False, True):
        moved = np.array([r[1:] for r in fractions if r[0] == taper and r[1] != 'identical'], dtype=float)
        same = np.array([r[2:] for r in fractions if r[0] == taper and r[1] == 'identical'], dtype=float)
        print(f"{'Hann' if taper else 'flat':>6} | {moved[:, 0].mean():7.3f} {np.sqrt((moved[:, 0] ** 2).mean()):6.3f}"
              f" {moved[:, 1].mean():7.3f} {np.sqrt((moved[:, 1] ** 2).mean()):6.3f} |"
              f" {np.abs(same[:, 0]).mean():.3f} {np.abs(same[:, 1]).mean():.3f}"
              f" (largest {np.abs(same[:, 1]).max():.3f})")
    print()
    print('Strip 0 on an identical reference: lines 0-7 mean 105, 8-15 mean 95, 16-23 mean 100, texture variance 100')
    print(f'{len(means)} texture seeds; runner-up is the largest magnitude outside the 3 x 3 around zero, over m(0,0)')
    print(f"{'band rule':<36} | zero shift wins | other peaks found      | runner-up / m(0,0), median and largest")
    for index, rule in enumerate(MEAN_RULES):
        outcomes = [m[index] for m in means]
        wins = sum(o[1] == 0 and o[2] == 0 for o in outcomes)
        others = sorted({(o[1], o[2], 'ok' if o[3] else 'rejected') for o in outcomes if (o[1], o[2]) != (0, 0)})
        ratios = [o[4] for o in outcomes]
        found = [o for o in outcomes if (o[1], o[2]) != (0, 0)]
        lines = sorted({o[1] for o in found})
        accepted = sum(o[3] for o in found)
        shown = f'dy {lines}, {accepted} accepted' if found else '-'
        print(f'{rule:<36} | {wins:3d} of {len(outcomes):<3d}      | {shown:<22} | {np.median(ratios):.2f} {max(ratios):.2f}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--scenes', type=int, default=6)
    parser.add_argument('--workers', type=int, default=4)
    parser.add_argument('--texture', type=float, default=10.0)
    args = parser.parse_args()
    seeds = SCENE_SEEDS[:args.scenes]
    with Pool(args.workers) as pool:
        vertical = sum(pool.map(partial(vertical_cases, texture=args.texture), seeds), [])
        horizontal = sum(pool.map(partial(horizontal_cases, texture=args.texture), seeds), [])
        fractions = sum(pool.map(partial(fraction_cases, texture=args.texture), seeds), [])
        means = pool.map(mean_case, range(20))
    report(vertical, horizontal, fractions, means, len(seeds), args.texture)


if __name__ == '__main__':
    main()
