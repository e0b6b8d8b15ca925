#!/usr/bin/env python3
import argparse
import re
import sys

from outline import area, clip, read_die, slabs

# The layout tool's abstract blocks every layer over the whole bounding box, the planner's notch
# included, and TopMetal2 and the base layers with it. Its obstructions are cut back to the die
# outline here and kept only on the layers that the block draws, so that the chip's TopMetal2
# straps can cross it. An OVERLAP obstruction gives the top the L itself.


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Cut a block abstract's obstructions back to the DEF's die outline")
    parser.add_argument("abstract", help="LEF abstract as the layout tool wrote it")
    parser.add_argument("def_file", metavar="def", help="the DEF that gives the die outline")
    parser.add_argument("out", help="LEF to write")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that the block draws, which stay blocked")
    args = parser.parse_args()

    design, _, points = read_die(args.def_file)
    pieces = slabs(points)
    lines = open(args.abstract).read().splitlines()

    macro = None
    obstruction = None
    layers = []
    out = []
    cut = dropped = 0
    freed = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        if obstruction is not None:
            if words[:1] == ["END"]:
                obstruction = None
                out.append("  OBS")
                out.append("    LAYER OVERLAP ;")
                out.append("     POLYGON " + " ".join(f"{number(x)} {number(y)}" for x, y in points) + " ;")
                for layer, rects in layers:
                    if layer not in args.layers:
                        freed.add(layer)
                    elif rects:
                        out.append(f"    LAYER {layer} ;")
                        out.extend(f"     RECT  {' '.join(number(v) for v in rect)} ;" for rect in rects)
                out.append("  END")
            elif words[:1] == ["LAYER"]:
                layers.append((words[1], []))
            elif words[:1] == ["RECT"]:
                rect = tuple(float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line))
                parts = clip(rect, pieces)
                kept = sum(area(part) for part in parts)
                if not parts:
                    dropped += 1
                elif abs(kept - area(rect)) > 1e-6:
                    cut += 1
                layers[-1][1].extend(parts)
            else:
                sys.exit(f"{args.abstract}: unexpected obstruction line '{line.strip()}'")
            continue
        if words[:1] == ["OBS"]:
            obstruction = []
            continue
        out.append(line)

    if macro != design:
        sys.exit(f"{args.abstract}: macro '{macro}', the DEF's design is '{design}'")
    if not layers:
        sys.exit(f"{args.abstract}: no obstruction to cut")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    missing = set(args.layers) - {layer for layer, rects in layers if rects}
    if missing:
        sys.exit(f"{args.abstract}: no obstruction on {', '.join(sorted(missing))}")
    kept = [layer for layer, rects in layers if rects and layer in args.layers]
    print(f"abstract: obstructions on {' '.join(kept)}, {cut} shapes cut at the outline, {dropped} outside it "
          f"dropped, {' '.join(sorted(freed)) or 'no layer'} left free, OVERLAP over the L of {len(points)} points")


if __name__ == "__main__":
    main()
