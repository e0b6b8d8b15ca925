#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import box, read_def, read_lef  # noqa: E402

SPECTRUM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
HALO = 40.0
VERTICAL_PITCH = 0.48   # Metal2 and Metal4 tracks across a gap


# Counts the nets that must cross each row of spectrum SRAMs: those with pins both below the row's
# bottom and above its top. Pin places are taken at their cells' centres (or the port's place).
def main():
    parser = argparse.ArgumentParser(description="Count the nets that cross each SRAM row.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--adjustment", nargs=2, type=float, default=(0.15, 0.15), metavar=("METAL2", "METAL4"),
                        help="share of each vertical layer that the global route holds back in the gaps")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    rows = defaultdict(list)
    for name, component in components.items():
        if component["master"] == SPECTRUM:
            rows[component["y"]].append((box(component, cells), name))
    centre = {}
    for name, component in components.items():
        if component["master"] in cells and component["placed"]:
            x0, y0, x1, y1 = box(component, cells)
            centre[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    for name, pin in design["pins"].items():
        if pin["x"] is not None:
            centre[("PIN", name)] = (pin["x"], pin["y"])

    for y, macros in sorted(rows.items()):
        macros.sort()
        bottom, top = macros[0][0][1], macros[0][0][3]
        label = "south" if y == min(rows) else "north"
        crossing = []
        for net, ends in design["nets"].items():
            places = [centre.get(("PIN", pin) if owner == "PIN" else owner) for owner, pin in ends]
            places = [p for p in places if p]
            if any(p[1] < bottom for p in places) and any(p[1] > top for p in places):
                crossing.append((net, places))
        # gap nearest the net's span in x, as the router would take it
        gaps = [(a[0][2], b[0][0]) for a, b in zip(macros, macros[1:])]
        use = Counter()
        for net, places in crossing:
            middle = sum(p[0] for p in places) / len(places)
            nearest = min(range(len(gaps)), key=lambda k: abs((gaps[k][0] + gaps[k][1]) / 2 - middle))
            use[nearest] += 1
        print(f"{label} row (y {bottom:.2f} to {top:.2f}): {len(crossing)} nets cross")
        for k, (x0, x1) in enumerate(gaps):
            tracks = (x1 - x0) / VERTICAL_PITCH
            capacity = tracks * (1 - args.adjustment[0]) + tracks * (1 - args.adjustment[1])
            print(f"  gap {k + 1} x {x0:.1f} to {x1:.1f} ({x1 - x0:.1f} um): about {use[k]} nets, "
                  f"{capacity:.0f} tracks after the route's adjustments")
        groups = Counter(re.sub(r"\\?\[\d+\\?\]", "[]", net).split(".")[0:3][-1] for net, _ in crossing)
        print("  most common nets: " + ", ".join(f"{name} {count}" for name, count in groups.most_common(8)))


if __name__ == "__main__":
    main()
