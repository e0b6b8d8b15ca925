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


# An SRAM's lead is the arrival of the earliest of its wrapper's DOUT registers less the arrival
# at its clock pin, at one corner.
def sram_leads(sections, clock, corner):
    if (clock, corner) not in sections:
        raise ReportError(f"no section for {clock} at the {corner} corner")
    pins = sections[(clock, corner)]
    registers = [(name, (early + late) / 2) for name, early, late in pins["register"]]
    leads = []
    for name, early, late in pins["sram"]:
        if not name.endswith("/A_CLK"):
            continue
        wrapper = name[:-len("/A_CLK")]
        if wrapper.endswith(".u_macro"):
            wrapper = wrapper[:-len(".u_macro")]
        readers = [arrival for register, arrival in registers if register.startswith(wrapper + ".dout")]
        if not readers:
            raise ReportError(f"no DOUT registers of {wrapper} for {name} at the {corner} corner")
        leads.append((wrapper, min(readers) - (early + late) / 2))
    if not leads:
        raise ReportError(f"no SRAM clock pins for {clock} at the {corner} corner")
    return leads


def text(value):
    return "-" if value is None else f"{value:.3f}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Skew and insertion delay per clock from a clock arrival report.")
    parser.add_argument("report")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--lead-clock", help="clock of the SRAMs whose lead is listed at every corner")
    parser.add_argument("--lead-corner", help="corner at which the SRAM lead is held to its bounds")
    parser.add_argument("--min-lead", type=float)
    parser.add_argument("--max-lead", type=float)
    args = parser.parse_args(argv)
    if args.lead_corner and (args.lead_clock is None or args.min_lead is None or args.max_lead is None):
        parser.error("--lead-corner needs --lead-clock, --min-lead and --max-lead")

    try:
        sections = read_arrivals(args.report)
        rows = summarize(sections, args.clocks, args.corners)
        leads = {corner: sram_leads(sections, args.lead_clock, corner) for corner in args.corners} if args.lead_clock else {}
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
    if leads:
        print()
        print("SRAM lead over its DOUT registers (ns): " + ", ".join(args.corners))
        for index, (wrapper, _) in enumerate(leads[args.corners[0]]):
            print(f"{wrapper:32} " + "  ".join(f"{leads[corner][index][1]:6.3f}" for corner in args.corners))
        if args.lead_corner:
            if args.lead_corner not in leads:
                print(f"clock_report: no corner {args.lead_corner} for the SRAM lead", file=sys.stderr)
                return 2
            for wrapper, lead in leads[args.lead_corner]:
                if not args.min_lead <= lead <= args.max_lead:
                    missed.append(f"{wrapper} {args.lead_corner}: SRAM lead {lead:.3f} ns outside "
                                  f"{args.min_lead} to {args.max_lead} ns")
    for line in missed:
        print(f"missed: {line}")
    print("clock targets " + ("missed" if missed else "met"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
