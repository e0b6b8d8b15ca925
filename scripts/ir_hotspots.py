#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

from congestion_map import read_sizes
from ir_map import read_drops, read_taps

BIN = 12.0    # um a square, as on the IR maps
RAILS = ("VDD", "VSS")
COLUMNS = ["name", "x0", "y0", "x1", "y1", "VDD_mv", "VSS_mv", "worst_x", "worst_y", "clock_buffers", "cause"]


def read_layout(def_path, lefs):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units) for x, y in
           re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
    sizes = read_sizes(lefs)
    macros = []
    clock_buffers = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        x, y = int(x) / units, int(y) / units
        if master in sizes:
            width, height = sizes[master]
            macros.append((name.replace("\\", ""), x, y, x + width, y + height, orient))
        elif name.startswith(("clkbuf_", "sram_leaf")):
            clock_buffers.append((x, y))
    return die, macros, clock_buffers


def drop_grid(points, columns, rows):
    grid = numpy.full((rows, columns), -1.0)
    for x, y, drop, _ in points:
        row, column = int(y / BIN), int(x / BIN)
        grid[row, column] = max(grid[row, column], drop)
    return grid


def clusters(hot):
    labels = numpy.zeros(hot.shape, int)
    count = 0
    for start in zip(*numpy.nonzero(hot)):
        if labels[start]:
            continue
        count += 1
        labels[start] = count
        stack = [start]
        while stack:
            row, column = stack.pop()
            for near in ((row + dr, column + dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)):
                if 0 <= near[0] < hot.shape[0] and 0 <= near[1] < hot.shape[1] and hot[near] and not labels[near]:
                    labels[near] = count
                    stack.append(near)
    return [numpy.nonzero(labels == label) for label in range(1, count + 1)]


def merge(boxes):
    boxes = list(boxes)
    merged = True
    while merged:
        merged = False
        for i in range(len(boxes)):
            for j in range(i + 1, len(boxes)):
                a, b = boxes[i], boxes[j]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    boxes[i] = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                    del boxes[j]
                    merged = True
                    break
            if merged:
                break
    return boxes


def worst_in(points, box):
    inside = [p for p in points if box[0] <= p[0] <= box[2] and box[1] <= p[1] <= box[3]]
    if not inside:
        sys.exit(f"no pin of the rail in the window {box}")
    return max(inside, key=lambda point: point[2])


def cause(box, notch, macros, clock_buffers, taps):
    inside = sum(1 for x, y in clock_buffers if box[0] <= x <= box[2] and box[1] <= y <= box[3])
    near_tap = min(min(((x - (box[0] + box[2]) / 2) ** 2 + (y - (box[1] + box[3]) / 2) ** 2) ** 0.5
                       for _, x, y in taps[rail]) for rail in RAILS)
    if abs(box[0] - notch[0]) < 150 or abs(box[2] - notch[0]) < 150:
        if box[1] - 60 <= notch[1] <= box[3] + 60:
            return "inner corner", inside, (f"the L's inner corner, where the straps above the notch line end at the "
                                            f"notch and the nearest tap is {near_tap:.0f} um away")
    for name, x0, y0, x1, y1, orient in macros:
        edge = y0 if orient == "N" else y1
        overlap = min(box[2], x1) - max(box[0], x0)
        if overlap > 0.5 * (box[2] - box[0]) and min(abs(box[1] - edge), abs(box[3] - edge)) < 90:
            short = re.sub(r"^(u_engine\.)?(u_\w+\[\d\]).*", r"\2", name)
            return f"pin edge of {short}", inside, (f"the channel's rows below the pin edge of {short} at y = {edge:.1f}, "
                                                    f"whose 64-bit buses meet {inside} clock buffers there")
    return "channel", inside, f"the engine's channel, {near_tap:.0f} um from the nearest tap"


def find(args):
    die, macros, clock_buffers = read_layout(args.def_file, args.lef)
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    notch = (sorted({x for x, _ in die})[1], sorted({y for _, y in die})[1])
    columns, rows = int(width / BIN) + 1, int(height / BIN) + 1
    points = {rail: read_drops(path, rail, args.supply) for rail, path in zip(RAILS, args.voltages)}
    grids = {rail: drop_grid(points[rail], columns, rows) for rail in RAILS}

    # Squares within the share of each rail's worst drop, joined where they touch, and widened by the
    # margin. A square must also stand a quarter above the rail's mean, so that a rail of even drop
    # has no hot spot at all.
    hot = numpy.zeros((rows, columns), bool)
    for rail in RAILS:
        mean = numpy.mean([point[2] for point in points[rail]])
        hot |= (grids[rail] >= args.share * grids[rail].max()) & (grids[rail] >= 1.25 * mean)
    boxes = []
    for spot_rows, spot_columns in clusters(hot):
        boxes.append((max(0.0, spot_columns.min() * BIN - args.margin), max(0.0, spot_rows.min() * BIN - args.margin),
                      min(width, (spot_columns.max() + 1) * BIN + args.margin),
                      min(height, (spot_rows.max() + 1) * BIN + args.margin)))
    boxes = sorted(merge(boxes), key=lambda box: (box[1], box[0]))

    taps = read_taps(args.config)
    spots = []
    for box in boxes:
        worst = {rail: worst_in(points[rail], box) for rail in RAILS}
        kind, buffers, text = cause(box, notch, macros, clock_buffers, taps)
        place = max(worst.values(), key=lambda point: point[2])
        spots.append([kind, *(f"{value:.2f}" for value in box), f"{worst['VDD'][2] * 1000:.2f}",
                      f"{worst['VSS'][2] * 1000:.2f}", f"{place[0]:.1f}", f"{place[1]:.1f}", str(buffers), text])
    if not spots:
        sys.exit("no hot spot found")
    names = [spot[0] for spot in spots]
    for spot in spots:
        if names.count(spot[0]) > 1:
            spot[0] = f"{spot[0]} ({spot[7]}, {spot[8]})"

    with open(args.out, "w") as handle:
        handle.write("# generator scripts/ir_hotspots.py find, from " + " ".join(args.voltages) + "\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for spot in spots:
            handle.write("\t".join(spot) + "\n")
    for spot in spots:
        print(f"{spot[0]}: x {spot[1]} to {spot[3]}, y {spot[2]} to {spot[4]} um, VDD {spot[5]} mV, VSS {spot[6]} mV, "
              f"worst at ({spot[7]}, {spot[8]}), {spot[9]} clock buffers; {spot[10]}")


def read_spots(path):
    lines = [line.rstrip("\n").split("\t") for line in open(path) if not line.startswith("#")]
    if not lines or lines[0] != COLUMNS:
        sys.exit(f"{path}: unexpected header {lines[:1]}")
    spots = [dict(zip(COLUMNS, line)) for line in lines[1:]]
    if not spots or any(len(line) != len(COLUMNS) for line in lines[1:]):
        sys.exit(f"{path}: no spots or an unparsed line")
    return spots


def table(args):
    spots = read_spots(args.spots)
    runs = {}
    for label, paths in (("before", args.before), ("after", args.after)):
        runs[label] = {rail: read_drops(path, rail, args.supply) for rail, path in zip(RAILS, paths)}
    supply_mv = args.supply * 1000.0
    print(f"{'hot spot':44} {'rail':4} {'before mV':>9} {'after mV':>9} {'before %':>8} {'after %':>8}")
    for spot in spots:
        box = tuple(float(spot[key]) for key in ("x0", "y0", "x1", "y1"))
        for rail in RAILS:
            before = worst_in(runs["before"][rail], box)[2] * 1000
            after = worst_in(runs["after"][rail], box)[2] * 1000
            print(f"{spot['name'][:44]:44} {rail:4} {before:9.2f} {after:9.2f} "
                  f"{before * 100 / supply_mv:8.3f} {after * 100 / supply_mv:8.3f}")
    for rail in RAILS:
        before = max(point[2] for point in runs["before"][rail]) * 1000
        after = max(point[2] for point in runs["after"][rail]) * 1000
        print(f"{'whole block':44} {rail:4} {before:9.2f} {after:9.2f} "
              f"{before * 100 / supply_mv:8.3f} {after * 100 / supply_mv:8.3f}")


def taps(args):
    sources = read_taps(args.config)[args.net]
    volts = args.supply if args.net == "VDD" else 0.0
    with open(args.out, "w") as handle:
        for _, x, y in sources:
            handle.write(f"{x}, {y}, {args.size}, {volts}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Find the IR hot spots of a routed block, or compare two runs on them.")
    commands = parser.add_subparsers(dest="command", required=True)
    finder = commands.add_parser("find", help="hot spots from each rail's pin voltages")
    finder.add_argument("voltages", nargs=2, help="VDD and VSS pin voltages, as the sign-off's IR check writes them")
    finder.add_argument("def_file")
    finder.add_argument("--lef", nargs="+", required=True)
    finder.add_argument("--config", default="signoff/gingham_trk.toml", help="for the taps of each rail")
    finder.add_argument("--share", type=float, default=0.8, help="of each rail's worst drop that makes a square hot")
    finder.add_argument("--margin", type=float, default=24.0, help="um added round each spot")
    finder.add_argument("--supply", type=float, default=1.2)
    finder.add_argument("--out", required=True)
    comparer = commands.add_parser("table", help="worst drop in each hot spot, before and after")
    comparer.add_argument("spots")
    comparer.add_argument("--before", nargs=2, required=True, help="VDD and VSS pin voltages before")
    comparer.add_argument("--after", nargs=2, required=True, help="VDD and VSS pin voltages after")
    comparer.add_argument("--supply", type=float, default=1.2)
    sources = commands.add_parser("taps", help="the taps of one rail as sources for the router's grid analysis")
    sources.add_argument("--net", choices=RAILS, required=True)
    sources.add_argument("--config", default="signoff/gingham_trk.toml")
    sources.add_argument("--size", type=float, default=8.0, help="um, the width of a TopMetal1 strap")
    sources.add_argument("--supply", type=float, default=1.2)
    sources.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    {"find": find, "table": table, "taps": taps}[args.command](args)


if __name__ == "__main__":
    main()
