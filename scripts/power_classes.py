import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stage_cells import group_of  # noqa: E402

FIGURES = [
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("combinational logic", "combinational_power_mw"),
    ("SRAMs", "macro_power_mw"),
    ("pads", "pad_power_mw"),
]
CLASSES = ["clock-tree buffers", "clock gates", "registers", "SRAM macros", "hold and delay cells",
           "repair buffers", "port buffers", "other logic", "ties, diodes, spares and fill"]
REPAIR = ("design repair", "setup repair (rebuffer)")


def class_of(name, cell):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAM macros"
    group = group_of(name, cell)
    if group.startswith("clock tree"):
        return "clock-tree buffers"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gates"
    if re.match(r"sg13g2_(s?dfr|dlh|dll|sdfbb)", cell):
        return "registers"
    if group == "hold repair" or cell.startswith("sg13g2_dlygate"):
        return "hold and delay cells"
    if group.startswith(REPAIR):
        return "repair buffers"
    if group in ("port buffers", "scan stitching") and re.match(r"sg13g2_buf", cell):
        return "port buffers"
    if group in ("fill", "antenna diodes", "release 1.1 spares", "tie sharing") or cell.startswith("sg13g2_tie"):
        return "ties, diodes, spares and fill"
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the sign-off's report.json")
    parser.add_argument("instances", help="the sign-off's power/instances.tsv")
    parser.add_argument("--tolerance", type=float, default=0.001)
    args = parser.parse_args()

    try:
        figures = json.loads(Path(args.report).read_text())["figures"]
        total = figures["power_mw"]
        groups = [(label, figures[key]) for label, key in FIGURES]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"power_classes: no power figure in {args.report}: {error}")

    sums = {name: [0, 0.0, 0.0, 0.0] for name in CLASSES}
    with open(args.instances) as table:
        header = table.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_classes: unexpected header in {args.instances}: {' '.join(header)}")
        for number, line in enumerate(table, 2):
            fields = line.split("\t")
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, whole = (float(value) for value in fields[2:6])
            except (IndexError, ValueError):
                sys.exit(f"power_classes: {args.instances}:{number}: unparsed line")
            if len(fields) != 6 or abs(internal + switching + leakage - whole) > 1e-6 * max(abs(whole), 1e-9):
                sys.exit(f"power_classes: {args.instances}:{number}: parts do not add up to the total")
            row = sums[class_of(name, cell)]
            row[0] += 1
            row[1] += internal * 1e3
            row[2] += switching * 1e3
            row[3] += leakage * 1e3

    print(f"power by group, the sign-off's own figures: total {total:.3f} mW")
    for label, value in groups:
        print(f"  {label:<22} {value:>8.3f} mW {100 * value / total:>6.1f} %")
    grouped = sum(value for _, value in groups)
    print(f"  {'sum':<22} {grouped:>8.3f} mW")

    print()
    print(f"{'class':<32} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>7}")
    whole = 0.0
    for name in CLASSES:
        count, internal, switching, leakage = sums[name]
        value = internal + switching + leakage
        whole += value
        print(f"{name:<32} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>8.4f} {value:>9.3f} "
              f"{100 * value / total:>6.1f} %")
    print(f"{'sum':<32} {sum(row[0] for row in sums.values()):>7} {'':>9} {'':>9} {'':>8} {whole:>9.3f} "
          f"{100 * whole / total:>6.2f} %")
    for label, value in (("instances", whole), ("groups", grouped)):
        if abs(value - total) > args.tolerance * total:
            sys.exit(f"power_classes: the {label} add up to {value:.3f} mW, not the total {total:.3f} mW")


if __name__ == "__main__":
    main()
