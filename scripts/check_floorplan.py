#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
HALO = 40.0                      # um around every macro, and from macro to outline
NOTCH_WIDTH = 1 / 3              # share of the bounding box
NOTCH_HEIGHT = 0.40
UTILIZATION = 0.53               # macros and cells over the L, at RTL freeze
FROZEN_CELL_AREA = 740729.0      # um2 of standard cells in run 10, which the outline was derived from
SITE = (0.48, 3.78)              # um
DENSITY_MARGIN = 0.10            # placement density over the utilization
SIGNAL_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
SCAN_CELL = "sg13g2_sdfrbpq_1"
CHAIN_CLOCKS = ["clk_core"] * 6 + ["axil_clk", "pix_clk"]
SPECTRUM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
REFERENCE = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SOUTH_ROW = {0: "FS", 1: "FS", 4: "FS", 5: "FS"}    # S0 and B0, pins north
NORTH_ROW = {2: "N", 3: "N", 6: "N", 7: "N"}        # S1 and B1, pins south
PARTNERS = {0: 2, 1: 3, 4: 6, 5: 7}                 # each south macro faces its partner
PIN_SIDES = [
    (r"^pix_", "west"),
    (r"^plan_in_", "notch_south"),
    (r"^plan_out_", "notch_west"),
    (r"^(clk_core|rst_core_n|axil_|irq$|test_mode|scan_en|scan_in|scan_out|mbist_)", "south"),
]
PASS_THROUGH = {"A": "X"}        # buffers and delay cells: input to output
CLOCK_GATE = "sg13g2_slgcp_1"
TIE_CELL = "sg13g2_tiehi"
TIE_FANOUT = 8                   # loads of one shared tie cell
TIE_REACH = 80.0                 # um from the tie to a load's cell, or to an SRAM behind its 40 um halo


class Failures(list):
    def add(self, text):
        self.append(text)


# READERS
def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    units = 1000.0
    die = []
    rows = []
    blocks = defaultdict(list)
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                else:
                    blocks[section].append(line)
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif words[0] == "ROW":
                count, step = int(words[7]), int(words[11])
                rows.append((int(words[3]) / units, int(words[4]) / units, count * step / units))
    components = {}
    for entry in statements(blocks["COMPONENTS"]):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[words[1]] = {"master": words[2], "placed": bool(placed),
                                "x": int(placed.group(2)) / units if placed else 0.0,
                                "y": int(placed.group(3)) / units if placed else 0.0,
                                "orient": placed.group(4) if placed else None}
    pins = {}
    for entry in statements(blocks["PINS"]):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        where = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"DIRECTION\s+(\S+)", entry)
        use = re.search(r"USE\s+(\S+)", entry)
        pins[words[1]] = {"layer": layer.group(1) if layer else None,
                          "x": int(where.group(1)) / units if where else None,
                          "y": int(where.group(2)) / units if where else None,
                          "direction": direction.group(1) if direction else None,
                          "use": use.group(1) if use else "SIGNAL"}
    nets = {}
    wires = defaultdict(set)
    for entry in statements(blocks["NETS"]):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = entry.split("+", 1)
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        if len(head) > 1:
            wires[words[1]].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", head[1]))
    special = defaultdict(set)
    for entry in statements(blocks["SPECIALNETS"]):
        words = entry.split()
        if len(words) > 1 and words[0] == "-":
            special[words[1]].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "wires": wires,
            "special": special, "rows": rows}


# GEOMETRY
def polygon_area(points):
    return abs(sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))) / 2


def box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def apart(a, b):
    gap_x = max(b[0] - a[2], a[0] - b[2])
    gap_y = max(b[1] - a[3], a[1] - b[3])
    return gap_x, gap_y


# CHECKS
def check_outline(design, failures):
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        failures.add(f"outline: not an L ({len(die)} corners)")
        return None
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    notch_x, notch_y = xs[1], ys[1]
    if (notch_x, notch_y) not in die or (width, notch_y) not in die or (notch_x, height) not in die:
        failures.add("outline: the notch is not in the northeast corner")
    if abs(width - notch_x - NOTCH_WIDTH * width) > SITE[0] or abs(height - notch_y - NOTCH_HEIGHT * height) > SITE[1]:
        failures.add(f"outline: notch {width - notch_x:.1f} x {height - notch_y:.1f} um is not a third of the width "
                     f"and 40% of the height")
    return {"width": width, "height": height, "notch_x": notch_x, "notch_y": notch_y,
            "area": polygon_area(die)}


def check_macros(design, cells, outline, failures):
    components = design["components"]
    macros = {name: c for name, c in components.items() if c["master"] in (SPECTRUM, REFERENCE)}
    boxes = {name: box(c, cells) for name, c in macros.items()}
    spectrum = {}
    reference = {}
    for name, component in macros.items():
        found = re.search(r"u_(spec|ref)\\?\[(\d)\\?\]", name)
        if not found:
            failures.add(f"macros: {name} is named neither u_spec[N] nor u_ref[N]")
            continue
        (spectrum if found.group(1) == "spec" else reference)[int(found.group(2))] = name
    if sorted(spectrum) != list(range(8)) or sorted(reference) != list(range(4)):
        failures.add(f"macros: found spectrum {sorted(spectrum)} and reference {sorted(reference)}, "
                     f"not 0 to 7 and 0 to 3")
        return boxes
    for index, name in spectrum.items():
        wanted = {**SOUTH_ROW, **NORTH_ROW}[index]
        if macros[name]["orient"] != wanted:
            failures.add(f"macros: u_spec[{index}] is {macros[name]['orient']}, not {wanted}")
    south_y = {boxes[spectrum[i]][1] for i in SOUTH_ROW}
    north_y = {boxes[spectrum[i]][1] for i in NORTH_ROW}
    if len(south_y) != 1 or len(north_y) != 1 or min(north_y) <= max(south_y):
        failures.add("macros: the spectrum SRAMs are not in a south row and a north row")
    for south, north in PARTNERS.items():
        if abs(boxes[spectrum[south]][0] - boxes[spectrum[north]][0]) > 2 * HALO:
            failures.add(f"macros: u_spec[{south}] does not face its partner u_spec[{north}]")
    ref_boxes = [boxes[reference[i]] for i in range(4)]
    upper = [i for i in range(4) if macros[reference[i]]["orient"] == "N"]
    lower = [i for i in range(4) if macros[reference[i]]["orient"] == "FS"]
    if len(upper) != 2 or len(lower) != 2:
        failures.add("macros: the reference group is not a mirrored pair under a pair in R0")
    elif max(ref_boxes[i][3] for i in lower) >= min(ref_boxes[i][1] for i in upper):
        failures.add("macros: the mirrored reference pair is not below the other")
    if outline:
        if min(b[0] for b in ref_boxes) > HALO + 1 or min(b[1] for b in ref_boxes) < outline["notch_y"]:
            failures.add("macros: the reference group is not in the upper left by the west edge")
        for name, (x0, y0, x1, y1) in boxes.items():
            top = outline["notch_y"] if x1 > outline["notch_x"] - HALO else outline["height"]
            if x0 < HALO or y0 < HALO or x1 > outline["width"] - HALO or y1 > top - HALO:
                failures.add(f"macros: {name} lies within {HALO} um of the outline")
    for name, component in macros.items():
        if component["orient"] is None or not component["placed"]:
            failures.add(f"macros: {name} is not placed")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            gap_x, gap_y = apart(boxes[a], boxes[b])
            if gap_x < 2 * HALO - 0.01 and gap_y < 2 * HALO - 0.01:
                failures.add(f"macros: {a} and {b} are closer than two halos")
    return boxes


def check_keepouts(design, cells, boxes, failures):
    components = design["components"]
    rows = design["rows"]
    for name, (x0, y0, x1, y1) in boxes.items():
        for rx, ry, length in rows:
            if rx < x1 + HALO and rx + length > x0 - HALO and ry < y1 + HALO and ry + 3.78 > y0 - HALO:
                failures.add(f"keep-outs: a row at ({rx:.2f}, {ry:.2f}) enters the halo of {name}")
                break
    gaps = []
    row_of = defaultdict(list)
    for name, b in boxes.items():
        row_of[b[1]].append(b)
    for row in row_of.values():
        row.sort()
        for a, b in zip(row, row[1:]):
            if b[0] - a[2] < 4 * HALO:
                gaps.append((a[2], a[1] - HALO, b[0], a[3] + HALO))
    near = 0
    for name, component in components.items():
        if component["master"] in (SPECTRUM, REFERENCE) or component["master"] not in cells:
            continue
        if not component["placed"]:
            failures.add(f"keep-outs: {name} is not placed")
            continue
        cell = box(component, cells)
        for keepout in [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in boxes.values()] + gaps:
            if cell[0] < keepout[2] - 0.01 and cell[2] > keepout[0] + 0.01 and cell[1] < keepout[3] - 0.01 \
                    and cell[3] > keepout[1] + 0.01:
                near += 1
                if near <= 5:
                    failures.add(f"keep-outs: {name} lies in a halo or a closed gap")
                break
    if near > 5:
        failures.add(f"keep-outs: {near} cells in all lie in halos or closed gaps")


def check_utilization(design, cells, outline, log, ceiling, failures):
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        width, height = cells.get(component["master"], {"size": (0.0, 0.0)})["size"]
        if component["master"] in (SPECTRUM, REFERENCE):
            macro_area += width * height
        else:
            cell_area += width * height
    used = (cell_area + macro_area) / outline["area"]
    if used > ceiling:
        failures.add(f"utilization: {used:.4f} over the L is above {ceiling}")

    # The outline is the smallest L in whole sites and rows that holds the frozen cell area at 53%,
    # so one row or one site less would take it over.
    frozen = (FROZEN_CELL_AREA + macro_area) / outline["area"]
    rounding = UTILIZATION * (SITE[0] / outline["width"] + SITE[1] / outline["height"])
    if not UTILIZATION - rounding <= frozen <= UTILIZATION:
        failures.add(f"utilization: the frozen cell area fills {frozen:.4f} of the L, not {UTILIZATION} "
                     f"within {rounding:.4f}")
    densities = re.findall(r"utilization over the L ([\d.]+) .*density ([\d.]+)", Path(log).read_text())
    if not densities:
        failures.add(f"utilization: {log} gives no placement density")
    for share, density in densities:
        if abs(float(density) - float(share) - DENSITY_MARGIN) > 0.002:
            failures.add(f"utilization: density {density} is not the utilization over the L {share} "
                         f"and {DENSITY_MARGIN}")
    return cell_area, macro_area, used


def check_pins(design, outline, failures):
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] not in PIN_LAYERS:
            failures.add(f"pins: {name} is on {pin['layer']}")
        side = next((s for pattern, s in PIN_SIDES if re.search(pattern, name)), None)
        if side is None or pin["x"] is None or outline is None:
            failures.add(f"pins: {name} has no side")
            continue
        x, y = pin["x"], pin["y"]
        on = {"west": x < 1.0,
              "south": y < 1.0,
              "notch_south": abs(y - outline["notch_y"]) < 1.0 and x > outline["notch_x"],
              "notch_west": abs(x - outline["notch_x"]) < 1.0 and y > outline["notch_y"]}[side]
        if not on:
            failures.add(f"pins: {name} at ({x:.2f}, {y:.2f}) is not on the {side.replace('_', ' ')} edge")


def check_layers(design, flow, limits, failures):
    script = Path(flow, "floorplan.tcl").read_text()
    setting = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)\s+-clock\s+(\S+)-(\S+)", script)
    if not setting or setting.group(2) != "Metal5" or setting.group(4) != "Metal5":
        failures.add("layers: the flow does not keep signals and clocks to Metal5")
    top = re.search(r'top_layer\s*=\s*"(\S+)"', Path(limits).read_text())
    if not top or top.group(1) != "Metal5":
        failures.add("layers: the limits do not name Metal5 as the top signal layer")
    for net, layers in design["wires"].items():
        if layers - SIGNAL_LAYERS - {"Metal1"}:
            failures.add(f"layers: {net} has wires on {sorted(layers - SIGNAL_LAYERS - {'Metal1'})}")
    for net, layers in design["special"].items():
        if "TopMetal1" in layers and net not in ("VDD", "VSS"):
            failures.add(f"layers: {net} uses TopMetal1")


def check_ties(design, cells, failures):
    components = design["components"]
    ties = loads = 0
    farthest = 0.0
    for net, ends in design["nets"].items():
        tie = [owner for owner, pin in ends if components.get(owner, {}).get("master") == TIE_CELL]
        if not tie:
            continue
        ties += 1
        others = [owner for owner, pin in ends if owner != tie[0]]
        loads += len(others)
        if len(others) > TIE_FANOUT:
            failures.add(f"ties: {tie[0]} drives {len(others)} loads, more than {TIE_FANOUT}")
        for owner in others:
            if owner == "PIN":
                continue
            x0, y0, x1, y1 = box(components[owner], cells)
            x, y = components[tie[0]]["x"], components[tie[0]]["y"]
            distance = max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)
            farthest = max(farthest, distance)
            if distance > TIE_REACH:
                failures.add(f"ties: {tie[0]} lies {distance:.1f} um from its load {owner}")
    print(f"{ties} tie cells for {loads} loads, the farthest load {farthest:.1f} um away")


def trace_chains(design, cells, failures):
    components = design["components"]
    drivers = {}
    loads = defaultdict(list)
    port_of = {}
    for net, ends in design["nets"].items():
        for owner, pin in ends:
            if owner == "PIN":
                port_of[net] = pin
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = components.get(owner, {}).get("master")
            direction = cells.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))
    net_of = {(owner, pin): net for net, ends in design["nets"].items() for owner, pin in ends}

    def master(owner):
        return components[owner]["master"]

    # Repair may put buffers, delay cells and pairs of inverters on the scan path.
    def through(owner):
        cell = master(owner)
        if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return "X", 0
        if cell.startswith("sg13g2_inv_"):
            return "Y", 1
        return None, 0

    def from_test_mode(net, seen=0):
        driver = drivers.get(net)
        inverted = 0
        while driver and seen < 50:
            if driver[0] == "PIN":
                return driver[1] == "test_mode" and not inverted
            output, flips = through(driver[0])
            if not output:
                return False
            inverted ^= flips
            driver = drivers.get(net_of.get((driver[0], "A")))
            seen += 1
        return False

    # A chain leaves through an AND with test_mode, which holds scan_out low in functional mode.
    def next_scan(net, inverted=0, seen=0):
        found = []
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin, inverted))
            elif pin == "SCD":
                found.append((owner, pin, inverted))
            elif pin in ("A", "B") and master(owner).startswith("sg13g2_and2_") and seen < 40:
                if from_test_mode(net_of.get((owner, "B" if pin == "A" else "A"))):
                    found.extend(next_scan(net_of.get((owner, "X")), inverted, seen + 1))
            elif pin == "A" and seen < 40:
                output, flips = through(owner)
                if output:
                    found.extend(next_scan(net_of.get((owner, output)), inverted ^ flips, seen + 1))
        return found

    def clock_of(owner, seen=0):
        net = net_of.get((owner, "CLK"))
        driver = drivers.get(net)
        while driver and seen < 50:
            if driver[0] == "PIN":
                return driver[1]
            cell = master(driver[0])
            if cell == CLOCK_GATE or cell.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                net = net_of.get((driver[0], "CLK" if cell == CLOCK_GATE else "A"))
                driver = drivers.get(net)
                seen += 1
                continue
            return cell
        return None

    flops = {name for name, c in components.items() if c["master"] == SCAN_CELL}
    other = sorted(name for name, c in components.items()
                   if re.match(r"sg13g2_(dfr|sdf|dl[hl])", c["master"]) and c["master"] != SCAN_CELL)
    for name in other[:5]:
        failures.add(f"chains: {name} is a {components[name]['master']}, not {SCAN_CELL}")
    in_chain = set()
    for k, clock in enumerate(CHAIN_CLOCKS):
        start = next((net for net, port in port_of.items() if port == f"scan_in[{k}]"), None)
        if start is None:
            failures.add(f"chains: scan_in[{k}] has no net")
            continue
        net = start
        order = []
        while True:
            found = next_scan(net)
            if len(found) != 1:
                failures.add(f"chains: chain {k} forks or breaks after {len(order)} flops ({len(found)} next pins)")
                break
            owner, pin, inverted = found[0]
            if inverted:
                failures.add(f"chains: chain {k} inverts the scan data after {len(order)} flops")
            if owner == "PIN":
                if pin != f"scan_out[{k}]":
                    failures.add(f"chains: chain {k} ends on {pin}")
                break
            if owner in in_chain:
                failures.add(f"chains: {owner} is in two chains")
                break
            order.append(owner)
            in_chain.add(owner)
            net = net_of.get((owner, "Q"))
        wrong = [f for f in order if clock_of(f) != clock]
        if wrong:
            failures.add(f"chains: chain {k} on {clock} holds {len(wrong)} flops of other clocks, "
                         f"such as {wrong[0]} on {clock_of(wrong[0])}")
        if order and "stage1_q" in order[-1]:
            failures.add(f"chains: chain {k} ends on the synchronizer first stage {order[-1]}")
        for first, after in zip(order, order[1:]):
            if "stage1_q" in first and after != first.replace("stage1_q", "stage2_q"):
                failures.add(f"chains: the first stage {first} is not followed by its own second stage")
        print(f"chain {k}: {clock}, {len(order)} flops")
    missing = flops - in_chain
    if missing:
        failures.add(f"chains: {len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan "
                                                 "and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--log", required=True, help="log of the placement stage")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--limits", default="signoff/gingham_trk.limits.toml")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="ceiling of macros and cells over the L for this release's placement")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    failures = Failures()
    outline = check_outline(design, failures)
    boxes = check_macros(design, cells, outline, failures)
    check_keepouts(design, cells, boxes, failures)
    if outline:
        cell_area, macro_area, used = check_utilization(design, cells, outline, args.log, args.utilization, failures)
        print(f"L area {outline['area']:.0f} um2, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
              f"utilization over the L {used:.3f}")
    check_pins(design, outline, failures)
    check_layers(design, args.flow, args.limits, failures)
    check_ties(design, cells, failures)
    trace_chains(design, cells, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
