#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import box, read_def, read_lef  # noqa: E402
from congestion_map import write_png  # noqa: E402

SCALE = 4.0       # um a pixel
LARGE_NET = 16    # clock, reset, enable and scan nets carry no unit
SPECTRUM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# UNITS
# Name prefixes of the registers and the colour of each unit
UNITS = [
    ("window", r"^u_engine\.u_window\.", (230, 25, 75)),
    ("butterfly unit 0", r"^u_engine\.u_fft\.g_lane\[0\]\.", (0, 100, 0)),
    ("butterfly unit 1", r"^u_engine\.u_fft\.g_lane\[1\]\.", (154, 205, 50)),
    ("fft", r"^u_engine\.u_fft\.", (60, 180, 75)),
    ("peak", r"^u_engine\.u_peak\.", (255, 225, 25)),
    ("crossbar", r"^u_engine\.u_xbar\.", (0, 130, 200)),
    ("spectrum wrappers", r"^u_engine\.u_spec", (70, 240, 240)),
    ("reference wrappers", r"^u_engine\.u_ref", (145, 30, 180)),
    ("engine", r"^u_engine\.", (170, 255, 195)),
    ("fit", r"^u_fit\.", (245, 130, 48)),
    ("control", r"^u_ctrl\.", (240, 50, 230)),
    ("pixel input", r"^u_pix_if\.", (128, 128, 0)),
    ("registers", r"^u_regs\.", (0, 0, 128)),
    ("bist", r"^u_mbist\.", (170, 110, 40)),
]
UNLABELLED = (200, 200, 200)


def unit_of(name):
    for unit, pattern, _ in UNITS:
        if re.match(pattern, name.replace("\\", "")):
            return unit
    return None


# Cells without a unit in their name (gates, buffers and repair cells of the flat netlist) take
# the unit of the nearest named cell, counted in nets and skipping large nets.
def label_cells(design, cells):
    components = design["components"]
    neighbours = defaultdict(list)
    for net, ends in design["nets"].items():
        owners = [owner for owner, _ in ends if owner != "PIN" and owner in components]
        if len(owners) > LARGE_NET:
            continue
        for owner in owners:
            neighbours[owner].append(owners)
    label = {}
    queue = deque()
    for name, component in components.items():
        if component["master"] not in cells or cells[component["master"]]["size"][1] > 10:
            continue
        unit = unit_of(name)
        if unit and ("_q" in name or "$_" in name or "reg" in name):
            label[name] = unit
            queue.append(name)
    while queue:
        name = queue.popleft()
        for owners in neighbours[name]:
            for other in owners:
                if other not in label and components[other]["master"] in cells \
                        and cells[components[other]["master"]]["size"][1] < 10:
                    label[other] = label[name]
                    queue.append(other)
    return label


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells coloured by unit, and count each unit's "
                                                 "cells and the nets that cross the north SRAM row.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    label = label_cells(design, cells)

    die = design["die"]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    image = numpy.full((int(height / SCALE) + 1, int(width / SCALE) + 1, 3), 255, dtype=numpy.uint8)
    colour = {unit: rgb for unit, _, rgb in UNITS}
    area = Counter()
    count = Counter()
    sums = defaultdict(lambda: [0.0, 0.0])
    for name, component in components.items():
        if component["master"] not in cells or not component["placed"]:
            continue
        x0, y0, x1, y1 = box(component, cells)
        rows = slice(int((height - y1) / SCALE), int((height - y0) / SCALE) + 1)
        columns = slice(int(x0 / SCALE), int(x1 / SCALE) + 1)
        if cells[component["master"]]["size"][1] > 10:
            image[rows, columns] = (90, 90, 90)
            continue
        if component["master"].startswith("sg13g2_fill"):
            continue
        unit = label.get(name)
        image[rows, columns] = colour.get(unit, UNLABELLED)
        unit = unit or "unlabelled"
        area[unit] += (x1 - x0) * (y1 - y0)
        count[unit] += 1
        sums[unit][0] += (x0 + x1) / 2
        sums[unit][1] += (y0 + y1) / 2
    write_png(args.png, image)

    # North row: the spectrum SRAMs placed highest
    spectrum_rows = sorted({components[n]["y"] for n, c in components.items() if c["master"] == SPECTRUM})
    north = [box(c, cells) for c in components.values() if c["master"] == SPECTRUM and c["y"] == spectrum_rows[-1]]
    bottom, top = min(b[1] for b in north), max(b[3] for b in north)
    crossing = Counter()
    for net, ends in design["nets"].items():
        places = []
        units = Counter()
        for owner, pin in ends:
            if owner == "PIN":
                pin_place = design["pins"][pin]
                if pin_place["y"] is not None:
                    places.append(pin_place["y"])
                continue
            component = components.get(owner)
            if component is None or component["master"] not in cells:
                continue
            x0, y0, x1, y1 = box(component, cells)
            places.append((y0 + y1) / 2)
            if owner in label:
                units[label[owner]] += 1
        if len(ends) <= LARGE_NET and places and min(places) < bottom and max(places) > top:
            crossing[units.most_common(1)[0][0] if units else "unlabelled"] += 1

    print(f"{'unit':20} {'cells':>7} {'area um2':>10} {'centre x':>9} {'centre y':>9} {'north row':>9}")
    for unit in [u for u, _, _ in UNITS] + ["unlabelled"]:
        if count[unit]:
            print(f"{unit:20} {count[unit]:7d} {area[unit]:10.0f} {sums[unit][0] / count[unit]:9.0f} "
                  f"{sums[unit][1] / count[unit]:9.0f} {crossing[unit]:9d}")
    print(f"nets of {LARGE_NET} pins or fewer crossing the north row: {sum(crossing.values())}")

    # Nets that join each unit to another unit or to ports
    links = defaultdict(Counter)
    for net, ends in design["nets"].items():
        if len(ends) > LARGE_NET:
            continue
        ends_units = {("ports " + pin.split("[")[0]) if owner == "PIN" else label.get(owner) for owner, pin in ends}
        ends_units.discard(None)
        for unit in ends_units:
            if not unit.startswith("ports "):
                for other in ends_units - {unit}:
                    links[unit][other] += 1
    for unit in ("peak", "fit", "window"):
        print(f"{unit} nets: " + ", ".join(f"{other} {n}" for other, n in links[unit].most_common(6)))

    # Planner ports: distance from each pin to the first register behind or before it
    cells_of = defaultdict(list)
    nets_of = defaultdict(list)
    for net, ends in design["nets"].items():
        for owner, pin in ends:
            cells_of[net].append((owner, pin))
            nets_of[owner].append(net)
    for prefix in ("plan_in_", "plan_out_"):
        reach = []
        for port, place in design["pins"].items():
            if not port.startswith(prefix) or place["x"] is None:
                continue
            seen = set()
            frontier = [net for net, ends in design["nets"].items() if ("PIN", port) in ends]
            found = None
            for _ in range(8):
                following = []
                for net in frontier:
                    for owner, _ in cells_of[net]:
                        if owner == "PIN" or owner in seen:
                            continue
                        seen.add(owner)
                        if "$_" in owner or "_q" in owner:
                            found = owner
                            break
                        following.extend(nets_of[owner])
                    if found:
                        break
                if found:
                    break
                frontier = following
            if found:
                x0, y0, x1, y1 = box(components[found], cells)
                reach.append(abs((x0 + x1) / 2 - place["x"]) + abs((y0 + y1) / 2 - place["y"]))
        if reach:
            reach.sort()
            print(f"{prefix}* pins to their registers: {len(reach)} pins, {reach[0]:.0f} to {reach[-1]:.0f} um, "
                  f"median {reach[len(reach) // 2]:.0f} um")


if __name__ == "__main__":
    main()
