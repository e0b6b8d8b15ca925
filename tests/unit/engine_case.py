#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import gingham_model as gm  # noqa: E402
import scene  # noqa: E402


def beats(lines):
    words = []
    for line in lines:
        for b in range(32):
            words.append(sum(int(line[4 * b + j]) << (8 * j) for j in range(4)))
    return words


def write_hex(path, values, digits):
    path.write_text(''.join(f'{v:0{digits}x}\n' for v in values))


def make(folder, seed, strips, dy, dx, flat, weak):
    folder.mkdir(parents=True, exist_ok=True)
    ref, frame = scene.frame_pair(seed, dy, dx)
    if flat:
        ref = np.full((128, 128), 117, dtype=np.uint8)
        frame = ref.copy()
    write_hex(folder / 'reference.hex', beats(ref), 8)
    write_hex(folder / 'frame.hex', beats(frame), 8)
    expect = [len(strips)]
    writes = open(folder / 'writes.txt', 'w')
    passes = open(folder / 'passes.txt', 'w')
    for number, k in enumerate(strips):
        result = gm.process_strip(frame, ref, k)
        peak_min = result.mag + 1 if k in weak else 0
        if peak_min:
            result = gm.process_strip(frame, ref, k, peak_min)
        expect += [k, int(result.ok), result.sx & 0xFFFF, result.sy & 0xFFFF, result.mag, peak_min]
        for index, p in enumerate(result.passes):
            job = 1 if index < 12 else 0
            pass_number = index + 1 if index < 12 else index - 11
            for instance, bank, addr, word in gm.spectrum_words(p.dest, p.re, p.im, p.rows):
                writes.write(f'{number} {job} {pass_number} {instance[7]} {addr:03x} {word:016x}\n')
        for p in result.passes:
            passes.write(f'{number} {p.name:16s} sh {p.sh} M {p.m}\n')
        passes.write(f'{number} product k {result.product_k}\n')
        passes.write(f'{number} result ok {result.ok} sx {result.sx} sy {result.sy} mag {result.mag} '
                     f'row {result.row} col {result.col} fx {result.fx} fy {result.fy} {result.reason}\n')
        print(f'{folder.name} strip {k}: ok {result.ok} sx {result.sx} sy {result.sy} mag {result.mag} '
              f'fx {result.fx} fy {result.fy} {result.reason}')
    writes.close()
    passes.close()
    write_hex(folder / 'expect.hex', expect, 8)


def load(path):
    table = {}
    for line in path.read_text().split('\n'):
        if not line.strip():
            continue
        number, job, pass_number, unit, addr, word = line.split()
        key = (int(number), int(job), int(pass_number))
        table.setdefault(key, {})[(int(unit), int(addr, 16))] = int(word, 16)
    return table


def check(folder):
    expected = load(folder / 'writes.txt')
    observed = load(folder / 'observed.txt')
    failed = 0
    for key in sorted(expected):
        want = expected[key]
        got = observed.get(key, {})
        wrong = [a for a in want if got.get(a) != want[a]]
        extra = [a for a in got if a not in want]
        if wrong or extra:
            failed += 1
            unit, addr = (wrong + extra)[0]
            print(f'strip {key[0]} job {key[1]} pass {key[2]}: {len(wrong)} words differ, {len(extra)} extra; '
                  f'first u_spec[{unit}] {addr:03x}: got {got.get((unit, addr), 0):016x} '
                  f'expected {want.get((unit, addr), 0):016x}')
    print(f'{len(expected) - failed} passed, {failed} failed')
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('command', choices=('make', 'check'))
    parser.add_argument('folder', type=pathlib.Path)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--strips', default='3')
    parser.add_argument('--weak', default='', help='strips whose PEAK_MIN lies just above their peak')
    parser.add_argument('--dy', type=float, default=2.4)
    parser.add_argument('--dx', type=float, default=-5.3)
    parser.add_argument('--flat', action='store_true')
    args = parser.parse_args()
    if args.command == 'make':
        strips = [int(v) for v in args.strips.split(',')]
        weak = [int(v) for v in args.weak.split(',') if v]
        make(args.folder, args.seed, strips, args.dy, args.dx, args.flat, weak)
        return 0
    return check(args.folder)


if __name__ == '__main__':
    sys.exit(main())
