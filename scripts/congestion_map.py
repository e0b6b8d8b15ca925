#!/usr/bin/env python3
import argparse
import re
import struct
import zlib
from collections import defaultdict

import numpy

SCALE = 4.0   # um a pixel


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_outline(def_path, sizes):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units) for x, y in
           re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
    macros = []
    for master, x, y in re.findall(r"^\s*-\s+\S+\s+(RM_\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)",
                                   text, re.M):
        width, height = sizes[master]
        macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, macros


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(),
                                              re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw the global route's overflow over the outline and macros.")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    die, macros = read_outline(args.def_file, read_sizes(args.lef))
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    columns, rows = int(width / SCALE) + 1, int(height / SCALE) + 1
    image = numpy.zeros((rows, columns, 3))
    xs = numpy.arange(columns) * SCALE
    ys = (rows - 1 - numpy.arange(rows)) * SCALE
    grid_x, grid_y = numpy.meshgrid(xs, ys)

    # L outline in dark grey, macros lighter
    inside = numpy.zeros_like(grid_x, dtype=bool)
    xs_die = sorted({x for x, _ in die})
    ys_die = sorted({y for _, y in die})
    inside |= (grid_y < ys_die[1])
    inside |= (grid_x < xs_die[1])
    inside &= (grid_x <= width) & (grid_y <= height)
    image[inside] = (40, 40, 48)
    for x0, y0, x1, y1 in macros:
        image[(grid_x >= x0) & (grid_x <= x1) & (grid_y >= y0) & (grid_y <= y1)] = (90, 90, 100)

    # Overflow of each gcell, both directions added
    overflow = defaultdict(int)
    total = 0
    for kind, value, x0, y0, x1, y1 in re.findall(
            r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
            open(args.report).read(), re.S):
        overflow[(float(x0), float(y0), float(x1), float(y1))] += int(value)
        total += int(value)
    worst = max(overflow.values(), default=1)
    for (x0, y0, x1, y1), value in overflow.items():
        share = value / worst
        colour = (255, int(230 * (1 - share)), 0)
        mask = (grid_x >= x0 - SCALE / 2) & (grid_x <= x1 + SCALE / 2) & (grid_y >= y0 - SCALE / 2) \
            & (grid_y <= y1 + SCALE / 2)
        image[mask] = colour
    write_png(args.png, image)
    print(f"congestion map: {len(overflow)} gcells over capacity, {total} tracks in all, worst {worst}")


if __name__ == "__main__":
    main()
