import argparse
import sys
from statistics import mean

KINDS = ("register", "sram", "gate")


class ReportError(Exception):
    pass


def read_arrivals(path):
    sections = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "CLOCK" and len(words) == 3:
                current = sections.setdefault((words[1], words[2]), {kind: [] for kind in KINDS})
                continue
            if current is None or len(words) != 4 or words[0] not in KINDS:
                raise ReportError(f"{path}:{number}: unread line: {line.strip()}")
            try:
                early, late = float(words[2]), float(words[3])
            except ValueError:
                raise ReportError(f"{path}:{number}: unread times: {line.strip()}") from None
            current[words[0]].append((words[1], early, late))
    return sections


# A pin's latency is the middle of its early and late arrival, so that a symmetric source window
# drops out. Skew and insertion delay count registers only; SRAMs and gates are shown beside them.
def summarize(sections, clocks, corners):
    rows = []
    for clock in clocks:
        for corner in corners:
            if (clock, corner) not in sections:
                raise ReportError(f"no section for {clock} at the {corner} corner")
            pins = sections[(clock, corner)]
            registers = [(early + late) / 2 for _, early, late in pins["register"]]
            if not registers:
                raise ReportError(f"no registers for {clock} at the {corner} corner")
            srams = [(early + late) / 2 for _, early, late in pins["sram"]]
            rows.append({
                "clock": clock,
                "corner": corner,
                "registers": len(registers),
                "min": min(registers),
                "mean": mean(registers),
                "max": max(registers),
                "skew": max(registers) - min(registers),
                "srams": len(srams),
                "sram_min": min(srams) if srams else None,
                "sram_max": max(srams) if srams else None,
            })
    return rows


def text(value):
    return "-" if value is None else f"{value:.3f}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Skew and insertion delay per clock from a clock arrival report.")
    parser.add_argument("report")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--max-insertion", type=float, required=True)
    args = parser.parse_args(argv)

    try:
        rows = summarize(read_arrivals(args.report), args.clocks, args.corners)
    except (OSError, ReportError) as error:
        print(f"clock_report: {error}", file=sys.stderr)
        return 2

    print("clock     corner  registers  insertion min / mean / max (ns)  skew (ns)  SRAM pins  SRAM min / max (ns)")
    missed = []
    for row in rows:
        print(f"{row['clock']:9} {row['corner']:7} {row['registers']:9}  "
              f"{row['min']:.3f} / {row['mean']:.3f} / {row['max']:.3f}{'':14}  {row['skew']:.3f}"
              f"      {row['srams']:9}  {text(row['sram_min'])} / {text(row['sram_max'])}")
        if row["skew"] > args.max_skew:
            missed.append(f"{row['clock']} {row['corner']}: skew {row['skew']:.3f} ns over {args.max_skew} ns")
        if row["max"] > args.max_insertion:
            missed.append(f"{row['clock']} {row['corner']}: insertion {row['max']:.3f} ns over {args.max_insertion} ns")
    for line in missed:
        print(f"missed: {line}")
    print("clock targets " + ("missed" if missed else "met"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
