#!/usr/bin/env python3
import argparse
import csv
import sys
import tomllib

import numpy

from congestion_map import read_outline, read_sizes, write_png

SCALE = 4.0   # um a pixel
BIN = 12.0    # um a square of the map


def read_drops(path, net, supply):
    points = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                sys.exit(f"{path}:{number}: unparsed line {row}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line {row}")
            drop = supply - volts if net == "VDD" else volts
            points.append((x, y, drop, row[0]))
    if not points:
        sys.exit(f"{path}: no pin voltages")
    return points


# The taps stand in the configuration or in the file that it includes, as the locked limits hold them.
def read_taps(config):
    data = tomllib.load(open(config, "rb"))
    sources = data.get("power", {}).get("sources")
    if sources is None and "include" in data:
        sources = tomllib.load(open(data["include"], "rb")).get("power", {}).get("sources")
    if sources is None:
        sys.exit(f"{config}: no power.sources, nor in its include")
    return sources


def nearest(points, x, y):
    return min(points, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)


def main():
    parser = argparse.ArgumentParser(description="Map the static drop of one rail over the outline.")
    parser.add_argument("voltages", help="pin voltages of the rail, as the sign-off's IR check writes them")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--config", default="signoff/gingham_trk.limits.toml", help="for the taps of the rail")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale-mv", type=float, help="drop at full red, so that several maps share one scale; "
                        "by default the map's own worst drop")
    args = parser.parse_args()

    points = read_drops(args.voltages, args.net, args.supply)
    taps = read_taps(args.config)[args.net]
    die, macros = read_outline(args.def_file, read_sizes(args.lef))
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    notch_x = sorted({x for x, _ in die})[1]
    notch_y = sorted({y for _, y in die})[1]

    # WORST DROP PER SQUARE
    columns, rows = int(width / BIN) + 1, int(height / BIN) + 1
    worst_bin = numpy.full((rows, columns), -1.0)
    for x, y, drop, _ in points:
        row, column = int(y / BIN), int(x / BIN)
        worst_bin[row, column] = max(worst_bin[row, column], drop)
    worst = max(points, key=lambda point: point[2])
    scale = worst[2] if worst[2] > 0 else 1.0
    if args.scale_mv:
        scale = args.scale_mv / 1000.0

    # PICTURE
    pixels_x, pixels_y = int(width / SCALE) + 1, int(height / SCALE) + 1
    image = numpy.full((pixels_y, pixels_x, 3), 255.0)
    grid_x, grid_y = numpy.meshgrid(numpy.arange(pixels_x) * SCALE, (pixels_y - 1 - numpy.arange(pixels_y)) * SCALE)
    inside = (grid_y < notch_y) | (grid_x < notch_x)
    image[inside] = (40, 40, 48)
    for x0, y0, x1, y1 in macros:
        image[(grid_x >= x0) & (grid_x <= x1) & (grid_y >= y0) & (grid_y <= y1)] = (90, 90, 100)
    bins = worst_bin[(grid_y / BIN).astype(int).clip(0, rows - 1), (grid_x / BIN).astype(int).clip(0, columns - 1)]
    share = numpy.clip(bins / scale, 0.0, 1.0)
    covered = inside & (bins >= 0)
    image[covered, 0] = 255 * share[covered]
    image[covered, 1] = 200 * (1 - numpy.abs(2 * share[covered] - 1))
    image[covered, 2] = 255 * (1 - share[covered])
    for _, x, y in taps:
        image[(numpy.abs(grid_x - x) < 16) & (numpy.abs(grid_y - y) < 4)] = (255, 255, 255)
        image[(numpy.abs(grid_x - x) < 4) & (numpy.abs(grid_y - y) < 16)] = (255, 255, 255)
    ring = numpy.hypot(grid_x - worst[0], grid_y - worst[1])
    image[(ring > 20) & (ring < 28)] = (255, 255, 0)
    write_png(args.png, image)

    # REPORT
    supply_mv = args.supply * 1000.0
    print(f"{args.net}: {len(points)} pins, worst drop {worst[2] * 1000:.2f} mV "
          f"({worst[2] * 100000 / supply_mv:.3f}% of {args.supply} V) at ({worst[0]:.1f}, {worst[1]:.1f}) um, {worst[3]}")
    print(f"{args.net}: mean drop {numpy.mean([p[2] for p in points]) * 1000:.2f} mV")
    sites = {"inner corner": (notch_x, notch_y), "east end of the lower band": (width, notch_y / 2),
             "northwest corner": (0.0, height), "southeast corner": (width, 0.0)}
    for name, (x, y) in sites.items():
        point = nearest(points, x, y)
        print(f"{args.net}: {name}: {point[2] * 1000:.2f} mV at ({point[0]:.1f}, {point[1]:.1f}) um")


if __name__ == "__main__":
    main()
