#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "mbist")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
LIMITS = {"setup": 0.050, "hold": 0.020}
LINE = re.compile(r"^(\S+) (\S+) setup ([-+]?\d+(?:\.\d+)?) hold ([-+]?\d+(?:\.\d+)?)$")


def read_flow(path, faults):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        found = LINE.match(line.strip())
        if not found:
            faults.append(f"{path}:{number}: can't parse '{line}'")
            continue
        mode, corner, setup, hold = found.groups()
        if (mode, corner) in figures:
            faults.append(f"{path}:{number}: {mode} {corner} is given twice")
        figures[(mode, corner)] = {"setup": float(setup), "hold": float(hold)}
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare the layout tool's routed slack with sign-off's")
    parser.add_argument("flow", help="file of lines 'MODE CORNER setup NS hold NS'")
    parser.add_argument("report", help="report.json of the sign-off run of the same database")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()

    faults = []
    flow_path, report_path = Path(args.flow), Path(args.report)
    flow = read_flow(flow_path, faults) if flow_path.is_file() else {}
    if not flow_path.is_file():
        faults.append(f"no flow slack file {flow_path}")
    signoff = {}
    if report_path.is_file():
        try:
            signoff = json.loads(report_path.read_text()).get("figures", {})
        except (json.JSONDecodeError, AttributeError) as error:
            faults.append(f"can't read {report_path}: {error}")
    else:
        faults.append(f"no sign-off report {report_path}")

    rows = []
    for mode in args.modes:
        for corner in args.corners:
            for check, limit in LIMITS.items():
                ours = flow.get((mode, corner), {}).get(check)
                theirs = signoff.get(f"{check}_slack_{mode}_{corner}_ns")
                if ours is None:
                    faults.append(f"{mode} {corner}: the flow gives no {check} slack")
                if not isinstance(theirs, (int, float)) or isinstance(theirs, bool):
                    faults.append(f"{mode} {corner}: sign-off has no figure {check}_slack_{mode}_{corner}_ns")
                    theirs = None
                if ours is None or theirs is None:
                    rows.append([mode, corner, check, "-" if ours is None else f"{ours:+.3f}",
                                 "-" if theirs is None else f"{theirs:+.3f}", "-", "MISSING"])
                    continue
                gap = ours - theirs
                verdict = "ok"
                if abs(gap) > limit + 1e-9:
                    verdict = "FAIL"
                    side = "better" if gap > 0 else "worse"
                    faults.append(f"{mode} {corner}: flow's {check} slack {ours:+.3f} ns reads "
                                  f"{abs(gap) * 1000:.0f} ps {side} than sign-off's {theirs:+.3f} ns "
                                  f"(allowed {limit * 1000:.0f} ps)")
                rows.append([mode, corner, check, f"{ours:+.3f}", f"{theirs:+.3f}",
                             f"{round(gap * 1000) + 0:+d}", verdict])

    header = ["mode", "corner", "check", "flow (ns)", "sign-off (ns)", "flow - sign-off (ps)", ""]
    table = [header] + rows
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "PASS" if not faults else f"FAIL ({len(faults)} faults)"
    print(f"flow against sign-off, setup within 50 ps and hold within 20 ps: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
