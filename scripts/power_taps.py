#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

# The chip's TopMetal2 feeds each rail at five points of the bounding box (W by H), taken on the
# nearest TopMetal1 strap of the net there.
TAPS = [(1 / 6, 0.25), (1 / 2, 0.25), (5 / 6, 0.25), (1 / 6, 0.8), (1 / 2, 0.8)]


def main(argv):
    if len(argv) != 2:
        sys.exit("usage: power_taps.py PLACED.def")
    text = open(argv[1]).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
    straps = defaultdict(list)
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", special, re.M | re.S):
        for x0, y0, x1, y1 in re.findall(
                r"TopMetal1\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)",
                body):
            x1 = x0 if x1 == "*" else x1
            if x0 == x1:
                straps[net].append((int(x0) / units, int(y0) / units, int(y1) / units))
    for net in ("VDD", "VSS"):
        points = []
        for share_x, share_y in TAPS:
            x, y = share_x * width, share_y * height
            under = [s for s in straps[net] if min(s[1], s[2]) <= y <= max(s[1], s[2])]
            if not under:
                sys.exit(f"power_taps.py: no TopMetal1 strap of {net} at y = {y:.1f}")
            best = min(under, key=lambda s: abs(s[0] - x))
            points.append(f'["TopMetal1", {best[0]:.2f}, {y:.2f}]')
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main(sys.argv)
