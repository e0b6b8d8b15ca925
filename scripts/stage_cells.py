import argparse
import re
import sys
from collections import defaultdict


class ParseError(Exception):
    pass


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macros[name] = {"area": None, "block": False, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    if macros[name]["area"] is None:
                        raise ParseError(f"{path}:{number}: macro {name} has no SIZE")
                    name = None
                elif words[0] == "SIZE" and pin is None:
                    try:
                        macros[name]["area"] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        raise ParseError(f"{path}:{number}: unparsed SIZE of {name}") from None
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macros[name]["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
        if name is not None:
            raise ParseError(f"{path}: macro {name} has no END")
    if not macros:
        raise ParseError("no macros in " + " ".join(paths))
    return macros


# DEF
def statements(lines, section, path):
    """Statements of a DEF section, each as its list of words, up to the section's END."""
    declared = None
    found = []
    words = []
    inside = False
    for number, line in lines:
        if not inside:
            head = line.split()
            if head[:1] == [section]:
                try:
                    declared = int(head[1])
                except (IndexError, ValueError):
                    raise ParseError(f"{path}:{number}: unparsed {section} line") from None
                inside = True
            continue
        if line.strip() == f"END {section}":
            if words:
                raise ParseError(f"{path}:{number}: statement without ';' before END {section}")
            if len(found) != declared:
                raise ParseError(f"{path}: {section} declares {declared} and holds {len(found)}")
            return found
        for word in line.split():
            # Past the connections only keywords are kept, which drops the routes' points.
            if "+" not in words or word.isupper() or word == ";":
                words.append(word)
        if words and words[-1] == ";":
            if words[0] != "-" or len(words) < 3:
                raise ParseError(f"{path}:{number}: unparsed {section} statement: {' '.join(words)[:80]}")
            found.append(words)
            words = []
    raise ParseError(f"{path}: no {section} section" if not inside else f"{path}: no END {section}")


def numbered(path):
    with open(path) as text:
        yield from enumerate(text, 1)


def read_components(path, macros):
    cells = {}
    for words in statements(numbered(path), "COMPONENTS", path):
        name, master = words[1], words[2]
        if master not in macros:
            raise ParseError(f"{path}: {name} is a {master}, which no LEF defines")
        status = next((word for word in ("PLACED", "FIXED", "COVER") if word in words), None)
        cells[name] = (master, status is not None)
    return cells


def read_nets(path):
    """Each net's (instance, pin) connections; '' stands for the block's own pin."""
    nets = {}
    for words in statements(numbered(path), "NETS", path):
        pins = []
        head = words[:words.index("+")] if "+" in words else words
        for k, word in enumerate(head):
            if word == "(" and k + 3 < len(head) and head[k + 3] == ")":
                instance = head[k + 1]
                pins.append(("" if instance == "PIN" else instance, head[k + 2]))
        clock = any(a == "USE" and b == "CLOCK" for a, b in zip(words, words[1:]))
        nets[words[1]] = (pins, clock)
    return nets


# GROUPS
# A cell's name tells which step added it; ties left on their own loads are named after the load,
# so only their master tells them.
FILL = "fill"
GROUPS = [
    ("antenna diodes", r"ANTENNA_\d+"),
    ("tie sharing", r"shared_tie_\d+"),
    ("release 1.1 spares", r"spare_\d+_(\d+|tie\d+)"),
    ("release 1.1 logic", r"eco_r\d+_\w+"),
    ("port buffers", r"(input|output)\d+|port_buffer\d*"),
    ("scan stitching", r"scan_out_(gate|buffer)_\d+"),
    ("clock tree", r"clk(buf|load)_\S+"),
    ("clock tree: SRAM leaves", r"sram_leaf\d*"),
    ("clock tree: axil_clk delay", r"axil_delay\d*"),
    ("design repair (slew, capacitance, fanout)", r"(load_slew|max_cap|fanout|wire)\d+"),
    ("setup repair (rebuffer)", r"rebuffer\d+"),
    ("setup repair (logic rebuilt)", r"remap\d+"),
    ("hold repair", r"hold\d+"),
    ("repair, command not told by name", r"(split|place|clone)\d+"),
    ("synthesis", r"(\S+\.)?(_\d+_|\S*\$_\S+|\S+\.\S+)"),
]
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
TIE_REPAIR = "ties on their own loads (told by master)"
UNKNOWN = "not told by name"
EARLY_REBUFFER = "timing-driven placement (rebuffer, told by name order)"
SCAN_SWAP = "scan swap (synthesis flops)"
DESIGN_REPAIR = GROUPS[9][0]
GROUP_ORDER = [SCAN_SWAP] + [g for g, _ in GROUPS[:5]] + [TIE_REPAIR, GROUPS[5][0]] + \
    [g for g, _ in GROUPS[6:9]] + [EARLY_REBUFFER] + [g for g, _ in GROUPS[9:]] + [UNKNOWN]
PATTERNS = [(group, re.compile(pattern + r"$")) for group, pattern in GROUPS]


def group_of(name, master):
    if master.startswith("sg13g2_fill_"):
        return FILL
    for group, pattern in PATTERNS[:-1]:
        if pattern.match(name):
            return group
    if master in TIES and not re.match(r"(\S+\.)?_\d+_$", name):
        return TIE_REPAIR
    return PATTERNS[-1][0] if PATTERNS[-1][1].match(name) else UNKNOWN


def index_of(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else None


def added_groups(before, after):
    """The group of each cell that a stage adds."""
    added = [name for name in after if name not in before]
    groups = {name: group_of(name, after[name][0]) for name in added}

    # A rebuffer numbered below every design repair buffer of the same stage was added before that
    # repair ran, which in the placement stage leaves only the timing-driven global placement.
    repair_indices = [index_of(name) for name in added if groups[name] == DESIGN_REPAIR]
    first_repair = min(repair_indices) if repair_indices else None
    for name in added:
        if groups[name] == "setup repair (rebuffer)" and first_repair is not None and index_of(name) < first_repair:
            groups[name] = EARLY_REBUFFER
    return groups


def compare(before, after, macros):
    """Rows of (group, change) -> [count, area] for one stage against the one before."""
    rows = defaultdict(lambda: [0, 0.0])
    for name, group in added_groups(before, after).items():
        row = rows[(group, "added")]
        row[0] += 1
        row[1] += macros[after[name][0]]["area"]

    for name, (master, _) in before.items():
        if name not in after:
            row = rows[(group_of(name, master), "removed")]
            row[0] += 1
            row[1] -= macros[master]["area"]
        elif after[name][0] != master:
            new = after[name][0]
            group = group_of(name, new)
            if group != FILL and "dfrbpq" in master and new.startswith("sg13g2_sdfrbpq"):
                group = SCAN_SWAP
            row = rows[(group, "resized")]
            row[0] += 1
            row[1] += macros[new]["area"] - macros[master]["area"]
    return rows


def totals(cells, macros):
    sums = {"cells": 0, "cell area": 0.0, "placed": 0, "macros": 0, "macro area": 0.0, "fill": 0, "fill area": 0.0}
    for master, placed in cells.values():
        area = macros[master]["area"]
        if master.startswith("sg13g2_fill_"):
            sums["fill"] += 1
            sums["fill area"] += area
        elif macros[master]["block"]:
            sums["macros"] += 1
            sums["macro area"] += area
        else:
            sums["cells"] += 1
            sums["cell area"] += area
            sums["placed"] += placed
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="stage DEFs in order, each as LABEL=PATH or PATH")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--tsv", help="write the rows here too")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        stages = []
        for entry in args.defs:
            label, _, path = entry.rpartition("=")
            stages.append((label or path, read_components(path, macros)))
    except (ParseError, OSError) as error:
        sys.exit(f"stage_cells: {error}")

    out = [("stage", "group", "change", "cells", "area_um2")]
    print(f"{'stage':<14} {'cells':>7} {'placed':>7} {'cell um2':>11} {'macros':>6} {'macro um2':>11} "
          f"{'cells+macros':>12} {'fill':>7} {'fill um2':>10}")
    for label, cells in stages:
        sums = totals(cells, macros)
        print(f"{label:<14} {sums['cells']:>7} {sums['placed']:>7} {sums['cell area']:>11.1f} {sums['macros']:>6} "
              f"{sums['macro area']:>11.1f} {sums['cell area'] + sums['macro area']:>12.1f} {sums['fill']:>7} "
              f"{sums['fill area']:>10.1f}")
        for key in ("cells", "placed", "cell area", "macros", "macro area", "fill", "fill area"):
            out.append((label, "total", key, "", f"{sums[key]:.3f}" if "area" in key else str(sums[key])))

    print()
    print(f"{'stage':<14} {'group':<56} {'change':<8} {'cells':>7} {'um2':>11}")
    rank = {group: k for k, group in enumerate(GROUP_ORDER + [FILL])}
    for (_, before), (label, after) in zip(stages, stages[1:]):
        rows = compare(before, after, macros)
        change = sum(area for (group, _), (_, area) in rows.items() if group != FILL)
        delta = totals(after, macros)["cell area"] - totals(before, macros)["cell area"]
        if abs(change - delta) > 1e-3:
            sys.exit(f"stage_cells: {label}: the rows change the cell area by {change:.3f} um2, the totals by {delta:.3f}")
        for (group, change), (count, area) in sorted(rows.items(), key=lambda item: (rank[item[0][0]], item[0][1])):
            print(f"{label:<14} {group:<56} {change:<8} {count:>7} {area:>+11.1f}")
            out.append((label, group, change, str(count), f"{area:.3f}"))
    if args.tsv:
        with open(args.tsv, "w") as tsv:
            for row in out:
                tsv.write("\t".join(row) + "\n")


if __name__ == "__main__":
    main()
