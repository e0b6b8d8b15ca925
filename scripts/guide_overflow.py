#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Preferred directions of the kit's routing layers
HORIZONTAL = {"Metal1", "Metal3", "Metal5", "TopMetal1"}
VERTICAL = {"Metal2", "Metal4", "TopMetal2"}

NUMBER = r"-?\d+(?:\.\d+)?"


def fail(message):
    sys.exit(f"guide_overflow.py: {message}")


# A marker of the congestion report names one gcell; the overflowed edge joins it to its east
# neighbour (horizontal congestion) or its north neighbour (vertical congestion).
def read_markers(path, dbu):
    markers = {}
    kind = comment = None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("violation type:"):
            words = line.split(":", 1)[1].split()
            if not words or words[0] not in ("Horizontal", "Vertical") or words[1:] != ["congestion"]:
                fail(f"{path}:{number}: unknown marker type: {line}")
            kind = words[0][0]
            comment = None
        elif line.startswith("srcs:"):
            continue
        elif line.startswith("comment:"):
            found = re.fullmatch(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
            if not found:
                fail(f"{path}:{number}: unparsed comment: {line}")
            comment = tuple(int(value) for value in found.groups())
        elif line.startswith("bbox"):
            found = re.fullmatch(rf"bbox = \(({NUMBER}), ({NUMBER})\) - \(({NUMBER}), ({NUMBER})\) on Layer \S+", line)
            if not found or kind is None or comment is None:
                fail(f"{path}:{number}: unparsed box or box without type and comment: {line}")
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in found.groups())
            markers[(kind, x0, y0)] = (x1 - x0, y1 - y0) + comment
            kind = comment = None
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not markers:
        fail(f"{path}: no congestion markers")
    return markers


def read_guides(path, wanted):
    guides = defaultdict(list)
    name = None
    inside = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words == ["("]:
            if name is None or inside:
                fail(f"{path}:{number}: '(' without a net")
            inside = True
        elif words == [")"]:
            if not inside:
                fail(f"{path}:{number}: ')' without '('")
            inside = False
            name = None
        elif inside:
            if len(words) != 5 or not all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                fail(f"{path}:{number}: unparsed guide: {line.strip()}")
            if name in wanted:
                guides[name].append((*(int(word) for word in words[:4]), words[4]))
        elif len(words) == 1 and name is None:
            name = words[0]
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if inside:
        fail(f"{path}: the last net's guides are not closed")
    return guides


# Edges that one guide box crosses: along its layer's direction, between every two gcells it covers
def crossed_edges(box, step):
    x0, y0, x1, y1, layer = box
    if layer in HORIZONTAL:
        return [("H", x, y) for x in range(x0, x1 - step, step) for y in range(y0, y1, step)]
    if layer in VERTICAL:
        return [("V", x, y) for x in range(x0, x1, step) for y in range(y0, y1 - step, step)]
    fail(f"layer {layer} has no direction here")


def main():
    parser = argparse.ArgumentParser(
        description="Count the nets whose route guides cross gcell edges that a congestion report marks.")
    parser.add_argument("guides", help="guide file of the global route")
    parser.add_argument("report", help="congestion report (markers of overflowed gcell edges)")
    parser.add_argument("--nets", required=True, help="file of net names, one a line: the nets to look at")
    parser.add_argument("--dbu", type=int, default=1000, help="database units a micron")
    parser.add_argument("--list", help="write each net that crosses a marked edge, with its edges and tracks")
    args = parser.parse_args()

    nets = [line.strip() for line in open(args.nets) if line.strip()]
    if not nets:
        fail(f"{args.nets}: no nets")
    markers = read_markers(args.report, args.dbu)
    steps = {size[0] for size in markers.values()} | {size[1] for size in markers.values()}
    step = min(steps)
    if step <= 0:
        fail(f"{args.report}: a marker of no size")
    guides = read_guides(args.guides, set(nets))
    missing = [net for net in nets if net not in guides]
    if missing:
        fail(f"{len(missing)} of {len(nets)} nets have no guide, first {missing[0]}")

    crossing = {}
    for net in nets:
        edges = set()
        for box in guides[net]:
            edges.update(edge for edge in crossed_edges(box, step) if edge in markers)
        if edges:
            crossing[net] = edges

    tracks = sum(marker[4] for marker in markers.values())
    print(f"markers: {len(markers)} gcell edges, {tracks} tracks of overflow, gcell {step / args.dbu:g} um")
    print(f"nets: {len(nets)}, every one with guides")
    edges = set().union(*crossing.values()) if crossing else set()
    print(f"nets whose guides cross a marked edge: {len(crossing)}, over {len(edges)} marked edges "
          f"({sum(markers[edge][4] for edge in edges)} tracks)")
    if args.list:
        with open(args.list, "w") as handle:
            for net in sorted(crossing, key=lambda name: (-len(crossing[name]), name)):
                worst = max(markers[edge][4] for edge in crossing[net])
                handle.write(f"{net}\t{len(crossing[net])} edges\tworst {worst}\n")


if __name__ == "__main__":
    main()
