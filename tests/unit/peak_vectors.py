#!/usr/bin/env python3
import argparse
import pathlib
import sys
import types

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import gingham_model as gm  # noqa: E402

# CASES
# row, column, 3 x 3 magnitudes around the peak as fractions of the centre, PEAK_MIN
# (None for a PEAK_MIN just below the peak, which rejects every other candidate as weak)
SHARP = ((0.20, 0.55, 0.10), (0.60, 1.00, 0.35), (0.15, 0.40, 0.05))
FLAT_RIGHT = ((0.01, 0.10, 0.45), (0.01, 1.00, 0.45), (0.01, 0.10, 0.45))
HOLLOW = ((0.99, 0.02, 0.99), (0.99, 1.00, 0.99), (0.99, 0.02, 0.99))
HIGH_ROW = ((0.45, 0.45, 0.45), (0.10, 1.00, 0.10), (0.01, 0.01, 0.01))

CASES = [
    ('interior', 4, 21, SHARP, 0),
    ('odd_column', 27, 100, SHARP[::-1], 0),
    ('wrap_row', 0, 127, SHARP, 0),
    ('wrap_column', 31, 0, tuple(r[::-1] for r in SHARP), 0),
    ('high_half', 8, 96, SHARP, 0),
    ('saturate_x', 5, 30, FLAT_RIGHT, 0),
    ('saturate_y', 24, 11, HIGH_ROW, 0),
    ('no_curvature', 2, 120, HOLLOW, 0),
    ('random_a', 7, 2, None, 0),
    ('random_b', 26, 113, None, 0),
    ('random_c', 1, 31, None, 0),
    ('last_cycle', 31, 127, None, None),
    ('edge', 3, 33, SHARP, 0),
    ('after_edge', 25, 17, SHARP[::-1], 0),
    ('weak', 6, 9, SHARP, 1 << 30),
]


def complex_of(magnitude, rng):
    """A 16-bit complex sample of about the given magnitude."""
    angle = rng.uniform(0.0, 2.0 * np.pi)
    radius = np.sqrt(magnitude)
    return int(round(radius * np.cos(angle))), int(round(radius * np.sin(angle)))


def make_case(row, col, block, rng):
    re = rng.integers(-300, 301, size=(gm.ROWS, gm.COLS)).astype(np.int64)
    im = rng.integers(-300, 301, size=(gm.ROWS, gm.COLS)).astype(np.int64)
    centre = float(rng.integers(400_000_000, 900_000_000))
    if block is None:
        block = rng.uniform(0.02, 0.9, size=(3, 3))
        block[1][1] = 1.0
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            r = (row + i) % gm.ROWS
            c = (col + j) % gm.COLS
            re[r, c], im[r, c] = complex_of(centre * block[i + 1][j + 1], rng)
    # the centre stays the one largest magnitude of the array
    m = gm.magnitude(re, im)
    m[row, col] = -1
    while gm.magnitude(re[row, col], im[row, col]) <= m.max():
        re[row, col] += 1 if re[row, col] >= 0 else -1
    return re, im


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out')
    parser.add_argument('--seed', type=int, default=7)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    words = [len(CASES)]
    previous = None
    for name, row, col, block, peak_min in CASES:
        re, im = make_case(row, col, block, rng)
        if peak_min is None:
            peak_min = int(gm.magnitude(re[row, col], im[row, col])) - 1000
        result = gm.search(types.SimpleNamespace(re=re, im=im), peak_min)
        if (result['row'], result['col']) != (row, col):
            sys.exit(f'{name}: the model finds the peak at {result["row"]}, {result["col"]}')

        # Every rejected case follows a refined one with nonzero fx and fy, so that an
        # offset left over from that refinement shows in the rejected sx and sy.
        if not result['ok'] and (previous is None or not previous['ok'] or not previous['fx'] or not previous['fy']):
            sys.exit(f'{name}: a rejected case must follow a refined one with nonzero fx and fy')
        previous = result

        for r in range(gm.ROWS):
            for c in range(gm.COLS):
                words.append(((int(im[r, c]) & 0xFFFF) << 16) | (int(re[r, c]) & 0xFFFF))
        words += [peak_min, int(result['ok']), result['sx'] & 0xFFFF, result['sy'] & 0xFFFF, result['mag']]
        print(f'{name}: row {row} col {col} ok {int(result["ok"])} fx {result["fx"]} fy {result["fy"]} '
              f'sx {result["sx"]} sy {result["sy"]}')

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(''.join(f'{w:08x}\n' for w in words))


if __name__ == '__main__':
    main()
