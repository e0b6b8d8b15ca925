#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from pathlib import Path
from xml.etree import ElementTree

from outline import area, bounding_box, clip, read_die, slabs

TOLERANCE = 0.0005               # um, half the DEF's grid
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


# READERS
def lef_statements(path):
    pending = ""
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if pending or line.split()[0] in ("RECT", "POLYGON") and not line.endswith(";"):
            pending += " " + line
            if not line.endswith(";"):
                continue
            line, pending = pending.strip(), ""
        yield line.rstrip(";").split()


def read_lef(path):
    macros = {}
    macro = pin = None
    layer = None
    in_obs = False
    for words in lef_statements(path):
        key = words[0]
        if key == "MACRO":
            macro = macros[words[1]] = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
        elif macro is None:
            continue
        elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
            macro = None
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif key == "OBS":
            in_obs = True
        elif key == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1]
        elif key == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON"):
            values = [float(v) for v in words[1:] if v != "MASK"]
            shape = (layer, key, tuple(values))
            if in_obs:
                macro["obs"].append(shape)
            elif pin:
                macro["pins"][pin]["shapes"].append(shape)
    return macros


def def_statements(path, section):
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[0] == "END" and words[1:2] == [section]:
                return
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []


def read_def_pins(path, units):
    pins = {}
    box = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for entry in def_statements(path, "PINS"):
        words = entry.split()
        if words[:1] != ["-"]:
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s*USE\s+(\S+)", entry)
        pin = pins[words[1]] = {"direction": direction.group(1) if direction else None,
                                "use": use.group(1) if use else "SIGNAL", "shapes": []}
        for port in re.split(r"\+\s*PORT\b", entry):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise ValueError(f"{path}: pin {words[1]} is placed {orient}; only N is read")
            for layer, *corners in re.findall(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?" + box, port):
                x1, y1, x2, y2 = (int(v) for v in corners)
                rect = tuple(v / units for v in (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
                pin["shapes"].append((layer, "RECT", rect))
    return pins


def read_netlist_ports(path, top):
    text = Path(path).read_text()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise ValueError(f"{path}: no module {top}")
    body = text[start.end():text.find("endmodule", start.end())]
    ports = {}
    for statement in body.split(";"):
        found = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$",
                         statement, re.S)
        if not found:
            continue
        kind, msb, lsb, names = found.groups()
        for name in (n.strip() for n in names.split(",")):
            if msb is None:
                ports[name] = DIRECTIONS[kind]
            else:
                step = 1 if int(lsb) >= int(msb) else -1
                for bit in range(int(msb), int(lsb) + step, step):
                    ports[f"{name}[{bit}]"] = DIRECTIONS[kind]
    return ports


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;', re.S)
    for match in pattern.finditer(text):
        if match.group(1):
            yield "open", match.group(1), match.group(2).strip().strip('"')
        elif match.group(3):
            yield "close", None, None
        elif match.group(4):
            yield "attribute", match.group(4), match.group(5).strip().strip('"')


def read_liberty(path):
    cells = {}
    types = {}
    stack = []
    for kind, key, value in liberty_tokens(Path(path).read_text()):
        if kind == "open":
            stack.append({"group": key, "name": value, "attributes": {}, "children": []})
        elif kind == "attribute" and stack:
            stack[-1]["attributes"][key] = value
        elif kind == "close" and stack:
            group = stack.pop()
            if stack:
                stack[-1]["children"].append(group)
            if group["group"] == "type":
                types[group["name"]] = group["attributes"]
            elif group["group"] == "cell":
                cells[group["name"]] = group
    result = {}
    for name, cell in cells.items():
        pins = {}
        supplies = set()
        for child in cell["children"]:
            if child["group"] == "pin":
                pins[child["name"]] = child["attributes"].get("direction")
            elif child["group"] == "pg_pin":
                supplies.add(child["name"])
            elif child["group"] == "bus":
                direction = child["attributes"].get("direction")
                members = [c for c in child["children"] if c["group"] == "pin"]
                for member in members:
                    pins[member["name"]] = member["attributes"].get("direction", direction)
                if not members:
                    bus_type = types.get(child["attributes"].get("bus_type"), {})
                    first, last = int(bus_type.get("bit_from", 0)), int(bus_type.get("bit_to", 0))
                    step = 1 if last >= first else -1
                    for bit in range(first, last + step, step):
                        pins[f"{child['name']}[{bit}]"] = direction
        result[name] = {"pins": {pin: (d or "").upper() for pin, d in pins.items()}, "supplies": supplies}
    return result


# GEOMETRY
def rect_of(shape):
    _, kind, values = shape
    if kind == "RECT":
        return values
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def polygon_points(values):
    return list(zip(values[0::2], values[1::2]))


def outside_area(rect, pieces):
    return area(rect) - sum(area(part) for part in clip(rect, pieces))


def distance_outside(rect, pieces):
    """How far the farthest corner of rect lies from the region that the pieces cover."""
    def distance(x, y):
        return min(math.hypot(max(piece[0] - x, 0, x - piece[2]), max(piece[1] - y, 0, y - piece[3]))
                   for piece in pieces)
    return max(distance(x, y) for x in (rect[0], rect[2]) for y in (rect[1], rect[3]))


def same_region(first, second):
    """Whether two sets of disjoint rectangles cover the same region, on the grid of their own edges."""
    xs = sorted({v for r in first + second for v in (r[0], r[2])})
    ys = sorted({v for r in first + second for v in (r[1], r[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            inside = [any(r[0] < middle[0] < r[2] and r[1] < middle[1] < r[3] for r in rects)
                      for rects in (first, second)]
            if inside[0] != inside[1]:
                return False, middle
    return True, None


def on_boundary(rect, points):
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and rect[0] - TOLERANCE <= xa <= rect[2] + TOLERANCE \
                and min(ya, yb) < rect[3] and max(ya, yb) > rect[1]:
            return True
        if ya == yb and rect[1] - TOLERANCE <= ya <= rect[3] + TOLERANCE \
                and min(xa, xb) < rect[2] and max(xa, xb) > rect[0]:
            return True
    return False


def close(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


# CHECKS
def check_outline(macro, points, failures):
    box = bounding_box(points)
    size = macro["size"]
    if size is None:
        failures.append("lef: no SIZE")
    elif not close(size, (box[2] - box[0], box[3] - box[1])):
        failures.append(f"lef: SIZE {size[0]:.3f} x {size[1]:.3f}, the outline's bounding box is "
                        f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um")
    if not close(macro["origin"], (-box[0], -box[1])):
        failures.append(f"lef: ORIGIN {macro['origin']}, the outline starts at ({box[0]}, {box[1]})")

    pieces = slabs(points)
    overlap = [shape for shape in macro["obs"] if shape[0] == "OVERLAP"]
    covered = []
    for shape in overlap:
        covered += [rect_of(shape)] if shape[1] == "RECT" else slabs(polygon_points(shape[2]))
    if not overlap:
        failures.append("lef: no OVERLAP obstruction gives the outline")
    else:
        same, where = same_region(covered, pieces)
        if not same:
            failures.append(f"lef: the OVERLAP obstruction and the DEF's outline differ at "
                            f"({where[0]:.2f}, {where[1]:.2f})")

    spill = {}
    for shape in macro["obs"]:
        if shape[0] == "OVERLAP":
            continue
        rect = rect_of(shape)
        if outside_area(rect, pieces) > TOLERANCE ** 2:
            spill.setdefault(shape[0], []).append(rect)
    for layer, rects in sorted(spill.items()):
        failures.append(f"lef: {len(rects)} {layer} obstructions reach outside the outline, the first at "
                        f"({rects[0][0]:.2f} {rects[0][1]:.2f} {rects[0][2]:.2f} {rects[0][3]:.2f})")

    for name, pin in sorted(macro["pins"].items()):
        rects = [rect_of(shape) for shape in pin["shapes"]]
        beyond = [rect for rect in rects if outside_area(rect, pieces) > TOLERANCE ** 2]
        if beyond:
            reach = max(distance_outside(rect, pieces) for rect in beyond)
            failures.append(f"lef: {len(beyond)} of {len(rects)} shapes of pin {name} reach up to {reach:.2f} um "
                            f"outside the outline")
        elif pin["use"] not in ("POWER", "GROUND") and not any(on_boundary(rect, points) for rect in rects):
            failures.append(f"lef: pin {name} does not touch the outline")


def check_pins(macro, ports, def_pins, failures):
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        failures.append(f"lef: netlist port {name} has no pin")
    for name in sorted(set(signals) - set(ports)):
        failures.append(f"lef: pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(signals)):
        if signals[name]["direction"] != ports[name]:
            failures.append(f"lef: pin {name} is {signals[name]['direction']}, the netlist's port {ports[name]}")
        drawn = def_pins.get(name)
        if drawn is None:
            failures.append(f"def: no pin {name}")
            continue
        lef_shapes = sorted((layer, rect_of((layer, kind, values))) for layer, kind, values in signals[name]["shapes"])
        def_shapes = sorted((layer, rect) for layer, _, rect in drawn["shapes"])
        if len(lef_shapes) != len(def_shapes) or not all(
                a[0] == b[0] and close(a[1], b[1]) for a, b in zip(lef_shapes, def_shapes)):
            failures.append(f"lef: pin {name} is drawn {lef_shapes}, the DEF places it {def_shapes}")
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            drawn = def_pins.get(name)
            if drawn is None or drawn["use"] != pin["use"]:
                failures.append(f"lef: supply pin {name} ({pin['use']}) is not a {pin['use']} pin of the DEF")


def check_taps(macro, limits, failures):
    sources = tomllib.loads(Path(limits).read_text()).get("power", {}).get("sources", {})
    if not sources:
        failures.append(f"{limits}: no power sources")
    top_layers = {"TopMetal1": "TopMetal2"}
    for net, taps in sorted(sources.items()):
        pin = macro["pins"].get(net)
        if pin is None:
            failures.append(f"lef: no supply pin {net} for its taps")
            continue
        for layer, x, y in taps:
            if not any(shape[0] == layer and rect_of(shape)[0] <= x <= rect_of(shape)[2]
                       and rect_of(shape)[1] <= y <= rect_of(shape)[3] for shape in pin["shapes"]):
                failures.append(f"lef: tap of {net} at ({x:.2f}, {y:.2f}) lies on no {layer} shape of the pin")
            above = top_layers.get(layer)
            if any(shape[0] == above and rect_of(shape)[0] <= x <= rect_of(shape)[2]
                   and rect_of(shape)[1] <= y <= rect_of(shape)[3] for shape in macro["obs"]):
                failures.append(f"lef: {above} is blocked over the tap of {net} at ({x:.2f}, {y:.2f})")


def check_liberty(path, top, macro, failures):
    cells = read_liberty(path)
    name = Path(path).name
    if top not in cells:
        failures.append(f"liberty {name}: no cell {top} (cells: {', '.join(cells) or 'none'})")
        return
    pins = cells[top]["pins"]
    signals = {n: p["direction"] for n, p in macro["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for pin in sorted(set(signals) - set(pins)):
        failures.append(f"liberty {name}: LEF pin {pin} is missing")
    for pin in sorted(set(pins) - set(signals)):
        failures.append(f"liberty {name}: pin {pin} is not in the LEF")
    for pin in sorted(set(pins) & set(signals)):
        if pins[pin] != signals[pin]:
            failures.append(f"liberty {name}: pin {pin} is {pins[pin] or 'without direction'}, "
                            f"the LEF's {signals[pin]}")
    supplies = {n for n, p in macro["pins"].items() if p["use"] in ("POWER", "GROUND")}
    if cells[top]["supplies"] != supplies:
        failures.append(f"liberty {name}: supply pins {sorted(cells[top]['supplies'])}, the LEF's {sorted(supplies)}")


def read_layer_names(path):
    """GDS layer and datatype to the name that the kit's KLayout layer properties give them."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        found = re.match(r"\s*(\d+)/(\d+)", source or "")
        if name and found:
            names.setdefault((int(found.group(1)), int(found.group(2))), name)
    return names


def side(rect, box):
    """The edge of the outline's bounding box that rect lies beyond, or the recess for the notch."""
    beyond = {"west": box[0] - rect[0], "south": box[1] - rect[1], "east": rect[2] - box[2], "north": rect[3] - box[3]}
    edge, reach = max(beyond.items(), key=lambda item: item[1])
    return edge if reach > 0 else "notch"


def check_gds(path, top, points, masters, layer_names, failures):
    """Every shape of the layout, the placed cells' and SRAMs' own included, against the outline.

    Only shapes that overlap the frame between the outline and the layout's bounding box can lie
    outside, so the search keeps to that frame and descends only into the cells that reach it.
    """
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        failures.append(f"gds {Path(path).name}: no cell {top}")
        return
    unit = layout.dbu
    outline = db.Region(db.Polygon([db.Point(round(x / unit), round(y / unit)) for x, y in points]))
    frame = db.Region(cell.bbox() + outline.bbox()).sized(1) - outline
    pieces = slabs(points)
    box = bounding_box(points)

    spill = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.RecursiveShapeIterator(layout, cell, index, frame, True)
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_text():
                polygon = shape.polygon.transformed(shapes.trans())
                path_to = shapes.path()
                child = layout.cell(path_to[0].cell_inst().cell_index).name if path_to else None
                source = "wires and pins" if child is None else "cells" if child in masters else "vias"
                for part in (db.Region(polygon) - outline).each():
                    corners = part.bbox()
                    rect = tuple(v * unit for v in (corners.left, corners.bottom, corners.right, corners.top))
                    found = spill.setdefault(((info.layer, info.datatype), source, side(rect, box)), [0, 0.0, set()])
                    found[0] += 1
                    found[1] = max(found[1], distance_outside(rect, pieces))
                    if source == "cells":
                        found[2].add(child)
            shapes.next()

    for (layer, source, edge), (count, reach, cells) in sorted(spill.items()):
        name = " ".join(filter(None, (layer_names.get(layer), f"{layer[0]}/{layer[1]}")))
        where = "into the notch" if edge == "notch" else f"past the {edge} edge"
        listed = f" ({', '.join(sorted(cells))})" if cells else ""
        failures.append(f"gds: {name}, {source}{listed}: {count} shapes reach up to {reach:.3f} um {where}")


def def_masters(path):
    return {entry.split()[2] for entry in def_statements(path, "COMPONENTS") if entry.startswith("-")}


def main():
    parser = argparse.ArgumentParser(description="Hold the block's hand-off views to its DEF, netlist and outline")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the views were written from")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--limits", help="limits file whose [power] sources are the chip's taps")
    parser.add_argument("--gds", help="the block's layout, every shape of which must lie inside the outline")
    parser.add_argument("--layer-names", help="KLayout layer properties that name the GDS layers")
    args = parser.parse_args()

    failures = []
    top, units, points = read_die(args.def_file)
    macros = read_lef(args.lef)
    if top not in macros:
        print(f"FAIL lef: no MACRO {top} (macros: {', '.join(macros) or 'none'})")
        print("views check: FAIL (1 faults)")
        return 1
    macro = macros[top]
    ports = read_netlist_ports(args.netlist, top)
    def_pins = read_def_pins(args.def_file, units)

    check_outline(macro, points, failures)
    check_pins(macro, ports, def_pins, failures)
    if args.limits:
        check_taps(macro, args.limits, failures)
    for path in args.liberty:
        check_liberty(path, top, macro, failures)
    if args.gds:
        names = read_layer_names(args.layer_names) if args.layer_names else {}
        check_gds(args.gds, top, points, def_masters(args.def_file), names, failures)

    box = bounding_box(points)
    signals = sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"outline {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, {len(points)} corners; "
          f"{len(ports)} port bits, {signals} signal pins, {len(macro['pins']) - signals} supply pins; "
          f"{len(args.liberty)} Liberty files{', the GDS' if args.gds else ''}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"views check: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
