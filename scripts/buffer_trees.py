import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stage_cells import ParseError, added_groups, group_of, read_components, read_lef, read_nets  # noqa: E402

HOLD = re.compile(r"hold\d+$")
PIN_GROUPS = [
    ("address", r"A_ADDR\["),
    ("data in", r"A_DIN\["),
    ("write mask", r"A_BM\["),
    ("BIST inputs", r"A_BIST_(?!CLK)"),
    ("control", r"A_(MEN|WEN|REN|DLY)$"),
]
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dlh|dll|s?lgcp|tie)")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def pin_group(pin):
    for group, pattern in PIN_GROUPS:
        if re.match(pattern, pin):
            return group
    return None


class Netlist:
    def __init__(self, cells, nets, macros):
        self.cells = cells
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for name, (pins, _) in nets.items():
            outputs = [(instance, pin) for instance, pin in pins if self.direction(instance, pin) == "OUTPUT"]
            # A net without a cell output is driven from its port.
            ports = [(instance, pin) for instance, pin in pins if instance == ""]
            driver = outputs[0] if outputs else (ports[0] if ports else None)
            if driver is not None:
                self.driver[name] = driver
            for connection in pins:
                self.net_of[connection] = name
                if connection != driver:
                    self.loads[name].append(connection)
        self.clock = {name for name, (_, clock) in nets.items() if clock}

    def direction(self, instance, pin):
        if instance == "":
            return None
        if instance not in self.cells:
            raise ParseError(f"a net names {instance}, which COMPONENTS lacks")
        pins = self.macros[self.cells[instance][0]]["pins"]
        if pin not in pins:
            raise ParseError(f"{instance} has no pin {pin} in its LEF")
        return pins[pin]

    def inputs(self, instance):
        master = self.macros[self.cells[instance][0]]
        return [pin for pin, direction in master["pins"].items() if direction == "INPUT"]

    def outputs(self, instance):
        master = self.macros[self.cells[instance][0]]
        return [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]


def sram_holds(netlist, depth):
    """Hold cells within depth cells of each SRAM input pin: (sram, group) -> {hold: level}."""
    found = defaultdict(dict)
    for sram, (master, _) in netlist.cells.items():
        if not netlist.macros[master]["block"]:
            continue
        for pin in netlist.inputs(sram):
            group = pin_group(pin)
            net = netlist.net_of.get((sram, pin))
            if group is None or net is None:
                continue
            frontier = [net]
            seen = set()
            for level in range(1, depth + 1):
                following = []
                for each in frontier:
                    instance, _ = netlist.driver.get(each, ("", ""))
                    if instance == "" or instance in seen:
                        continue
                    seen.add(instance)
                    if HOLD.match(instance):
                        held = found[(sram, group)]
                        held[instance] = min(level, held.get(instance, level))
                    if SEQUENTIAL.match(netlist.cells[instance][0]) or netlist.macros[netlist.cells[instance][0]]["block"]:
                        continue
                    following += [netlist.net_of[(instance, p)] for p in netlist.inputs(instance)
                                  if (instance, p) in netlist.net_of]
                frontier = following
    return found


def kind_of(net, loads):
    pins = Counter(re.sub(r"\[\d+\]$", "", pin) for _, pin in loads)
    pin, _ = pins.most_common(1)[0]
    if pin == "SCE":
        return "scan enable"
    if pin == "RESET_B":
        return "reset"
    if pin.startswith("A_BIST_") or "mbist" in net:
        return "BIST"
    return "other logic"


def trees(before, after, threshold, origin):
    """Repeaters that the layout added behind each signal net of more than threshold loads before it."""
    rows = []
    for net, loads in before.loads.items():
        if len(loads) <= threshold or net in before.clock:
            continue
        if any(pin == "CLK" or pin.endswith("_CLK") for _, pin in loads):
            continue
        root = before.driver.get(net)
        if root is None:
            continue
        instance, pin = root
        if instance and before.cells[instance][0].startswith("sg13g2_tie"):
            continue
        start = after.net_of.get(root)
        if start is None:
            # The layout rebuilt or removed the driver, so the tree has no root to start from.
            rows.append((net, len(loads), None, None, Counter(), kind_of(net, loads)))
            continue
        groups = Counter()
        frontier = [start]
        seen = set()
        levels = 0
        while frontier:
            following = []
            for each in frontier:
                for load, _ in after.loads.get(each, []):
                    if load in seen or load in before.cells or not REPEATER.match(after.cells[load][0]):
                        continue
                    seen.add(load)
                    groups[origin.get(load, group_of(load, after.cells[load][0]))] += 1
                    following += [after.net_of[(load, p)] for p in after.outputs(load) if (load, p) in after.net_of]
            if following:
                levels += 1
            frontier = following
        rows.append((net, len(loads), sum(groups.values()), levels, groups, kind_of(net, loads)))
    return rows


def load(path, macros):
    cells = read_components(path, macros)
    return Netlist(cells, read_nets(path), macros)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF before any repair, whose nets' fanout counts")
    parser.add_argument("after", help="DEF whose hold cells and trees are counted")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--depth", type=int, default=3, help="cells back from an SRAM pin")
    parser.add_argument("--fanout", type=int, default=8, help="loads above which a net counts")
    parser.add_argument("--list", type=int, default=20, help="nets listed")
    parser.add_argument("--stage", action="append", default=[],
                        help="stage DEFs in order as LABEL=PATH, which name the stage that added each cell")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        before = load(args.before, macros)
        after = load(args.after, macros)
        origin = {}
        previous = None
        for entry in args.stage:
            label, _, path = entry.partition("=")
            cells = read_components(path, macros)
            if previous is not None:
                origin.update({name: f"{label}: {group}" for name, group in added_groups(previous, cells).items()})
            previous = cells
        holds = sram_holds(after, args.depth)
        rows = trees(before, after, args.fanout, origin)
    except (ParseError, OSError) as error:
        sys.exit(f"buffer_trees: {error}")

    # HOLD CELLS AT SRAM PINS
    groups = [group for group, _ in PIN_GROUPS]
    srams = sorted({sram for sram, _ in holds} | {name for name, (m, _) in after.cells.items() if macros[m]["block"]})
    print(f"hold cells within {args.depth} cells of an SRAM input pin (level 1 drives the pin)")
    print(f"{'sram':<40} " + " ".join(f"{group:>12}" for group in groups) + f" {'all':>6} {'level 1':>8}")
    everything = {}
    for sram in srams:
        cells = {}
        for group in groups:
            cells.update(holds.get((sram, group), {}))
        everything.update({cell: min(level, everything.get(cell, level)) for cell, level in cells.items()})
        direct = sum(1 for level in cells.values() if level == 1)
        print(f"{sram:<40} " + " ".join(f"{len(holds.get((sram, group), {})):>12}" for group in groups)
              + f" {len(cells):>6} {direct:>8}")
    by_group = [len({cell for (_, g), held in holds.items() if g == group for cell in held}) for group in groups]
    levels = Counter(everything.values())
    print(f"{'all':<40} " + " ".join(f"{count:>12}" for count in by_group) + f" {len(everything):>6} {levels[1]:>8}")
    total = sum(1 for name in after.cells if HOLD.match(name))
    print("by level: " + ", ".join(f"{level}: {levels[level]}" for level in range(1, args.depth + 1))
          + f"; hold cells in the DEF: {total}")

    # FANOUT TREES
    print()
    lost = [row for row in rows if row[2] is None]
    rows = sorted((row for row in rows if row[2] is not None), key=lambda row: -row[2])
    print(f"signal nets of more than {args.fanout} loads before repair: {len(rows) + len(lost)}, "
          f"repeaters added behind them: {sum(row[2] for row in rows)}")
    if lost:
        print(f"not traced, their driver gone from the later DEF: {len(lost)} nets of "
              f"{sum(row[1] for row in lost)} loads, first {lost[0][0]}")
    kinds = Counter()
    for row in rows:
        kinds.update(row[4])
    print("by group: " + ", ".join(f"{group} {count}" for group, count in kinds.most_common()))
    print(f"{'kind':<12} {'nets':>5} {'loads':>7} {'added':>6}")
    for kind in ("scan enable", "reset", "BIST", "other logic"):
        chosen = [row for row in rows if row[5] == kind]
        print(f"{kind:<12} {len(chosen):>5} {sum(row[1] for row in chosen):>7} {sum(row[2] for row in chosen):>6}")
    print(f"{'net':<40} {'kind':<12} {'loads':>6} {'added':>6} {'levels':>6}  groups")
    for net, loads, added, levels, groups, kind in rows[:args.list]:
        print(f"{net:<40} {kind:<12} {loads:>6} {added:>6} {levels:>6}  "
              + ", ".join(f"{group} {count}" for group, count in groups.most_common()))


if __name__ == "__main__":
    main()
