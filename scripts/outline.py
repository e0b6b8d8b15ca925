import re


# DIE
def read_die(path):
    """The DEF's design name, its distance units and its DIEAREA as points in um."""
    design = None
    units = 1000.0
    with open(path) as handle:
        text = ""
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA" or text:
                text += line
                if ";" in line:
                    break
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(points) < 4:
        raise ValueError(f"{path}: no DIEAREA")
    return design, units, points


# RECTANGLES
def slabs(points):
    """Disjoint rectangles that cover a rectilinear polygon, one column of them between each pair of its x values."""
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[1] == b[1]]
    xs = sorted({x for x, _ in points})
    pieces = []
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        ys = sorted(a[1] for a, b in edges if min(a[0], b[0]) < middle < max(a[0], b[0]))
        for bottom, top in zip(ys[::2], ys[1::2]):
            pieces.append((left, bottom, right, top))
    return pieces


def clip(rect, pieces):
    """The parts of rect that lie inside the pieces."""
    parts = []
    for x1, y1, x2, y2 in pieces:
        part = (max(rect[0], x1), max(rect[1], y1), min(rect[2], x2), min(rect[3], y2))
        if part[2] > part[0] and part[3] > part[1]:
            parts.append(part)
    return parts


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def bounding_box(points):
    return (min(x for x, _ in points), min(y for _, y in points),
            max(x for x, _ in points), max(y for _, y in points))
