#!/usr/bin/env python3
"""Draw the region of a metal-only ECO: the cells, the touched nets' wires before (grey) and after
(by layer), and the spares that the ECO wired."""
import argparse
import re
import sys

import numpy

from congestion_map import read_sizes, write_png
from eco_hold_nets import read_widths, shapes, split_sections, net_name, wiring

COLOURS = {"Metal1": (60, 90, 230), "Metal2": (230, 50, 50), "Metal3": (40, 170, 60), "Metal4": (200, 140, 20),
           "Metal5": (150, 60, 200)}
OLD = (150, 150, 150)
CELL = (225, 225, 225)
SPARE = (255, 110, 200)


def components(text):
    found = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         text, re.M):
        found[name] = (master, int(x), int(y))
    return found


def net_shapes(text, names, widths, dbu):
    _, _, rest = split_sections(text, "SPECIALNETS")
    _, nets, _ = split_sections(rest, "NETS")
    result = {}
    for statement in nets:
        name = net_name(statement)
        if name in names:
            connections, routing = wiring(statement)
            result[name] = (re.findall(r"\(\s*(\S+)\s+\S+\s*\)", connections), shapes(routing, widths, dbu))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="the ECO's start DEF")
    parser.add_argument("after", help="the ECO's final DEF")
    parser.add_argument("png")
    parser.add_argument("--nets", required=True, help="file of the touched nets")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=960)
    parser.add_argument("--margin", type=float, default=15.0, help="um around the joined cells")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    widths = read_widths(arguments.lef)
    names = set(line.split()[0] for line in open(arguments.nets) if line.strip())
    before_text = open(arguments.before).read()
    after_text = open(arguments.after).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", after_text).group(1))
    cells = components(after_text)
    before = net_shapes(before_text, names, widths, dbu)
    after = net_shapes(after_text, names, widths, dbu)
    missing = names - set(after)
    if missing:
        sys.exit(f"nets not in {arguments.after}: {' '.join(sorted(missing))}")

    # REGION
    joined = {cell for connections, _ in after.values() for cell in connections
              if cell in cells and not cell.endswith(("_tie0", "_tie1", "_tie2"))}
    xs = [cells[cell][1] / dbu for cell in joined] + [(cells[cell][1] / dbu + sizes[cells[cell][0]][0]) for cell in joined]
    ys = [cells[cell][2] / dbu for cell in joined] + [(cells[cell][2] / dbu + sizes[cells[cell][0]][1]) for cell in joined]
    x0, y0 = min(xs) - arguments.margin, min(ys) - arguments.margin
    x1, y1 = max(xs) + arguments.margin, max(ys) + arguments.margin
    scale = arguments.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = numpy.full((height, arguments.width, 3), 255, dtype=numpy.uint8)

    def fill(box, colour, grow=0):
        left = max(0, int((box[0] - x0) * scale) - grow)
        right = min(arguments.width, int((box[2] - x0) * scale) + 1 + grow)
        top = max(0, int((y1 - box[3]) * scale) - grow)
        bottom = min(height, int((y1 - box[1]) * scale) + 1 + grow)
        if left < right and top < bottom:
            image[top:bottom, left:right] = colour

    # CELLS
    spares = {cell for cell in joined if cell.startswith("spare_")}
    for cell, (master, x, y) in cells.items():
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        box = (x / dbu, y / dbu, x / dbu + sizes[master][0], y / dbu + sizes[master][1])
        if box[2] < x0 or box[0] > x1 or box[3] < y0 or box[1] > y1:
            continue
        fill(box, SPARE if cell in spares else CELL)
        fill((box[0], box[1], box[2], box[1]), (190, 190, 190))

    # WIRES
    rectangle = re.compile(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    for net_set, old in ((before, True), (after, False)):
        for _, items in net_set.values():
            for item in items:
                match = rectangle.match(item)
                if not match:
                    continue
                layer, *box = match.groups()
                box = [int(value) / dbu for value in box]
                fill(box, OLD if old else COLOURS.get(layer, (0, 0, 0)), grow=0 if old else 1)
    write_png(arguments.png, image)
    print(f"region ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um, {len(joined)} cells joined, {len(spares)} spares")


if __name__ == "__main__":
    main()
