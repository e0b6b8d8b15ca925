#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

from view_slack import CHECKS, session_slack

TIMED = "with the port drivers"


def main():
    parser = argparse.ArgumentParser(description="Hold the shipped SDC of each mode and corner, timed flat, "
                                                 "to no better slack than sign-off's")
    parser.add_argument("report", help="report.json of the sign-off run that the views were made from")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("logs", help="folder of the check's sessions, sdc_MODE_CORNER.log")
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--bound", type=float, required=True, help="ns by which the SDC may read better than sign-off")
    args = parser.parse_args()

    faults = []
    report = Path(args.report)
    figures = json.loads(report.read_text()).get("figures", {}) if report.is_file() else {}
    if not report.is_file():
        faults.append(f"no sign-off report {report}")
    views = Path(args.views)
    bound = args.bound + 1e-9
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            files = [views / f"{args.top}_{mode}_{corner}.sdc", views / "work" / f"{mode}_{corner}_drivers.sdc",
                     views / f"{args.top}_{corner}.spef"]
            for path in files:
                if not path.is_file():
                    faults.append(f"{mode} {corner}: no file {path}")
            log = Path(args.logs) / f"sdc_{mode}_{corner}.log"
            timed = session_slack(log).get(TIMED)
            if timed is None:
                faults.append(f"{mode} {corner}: no line for slack {TIMED} in {log}")
                continue
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    faults.append(f"{mode} {corner}: sign-off has no figure {key}")
                    continue
                signoff = figures[key]
                better = timed[check] - signoff
                if better > bound:
                    faults.append(f"{mode} {corner}: {check} slack of the shipped SDC {timed[check]:+.4f} ns, "
                                  f"{better * 1000:.1f} ps better than sign-off's {signoff:+.4f} ns")
                rows.append([mode, corner, check, f"{signoff:+.6f}", f"{timed[check]:+.6f}",
                             f"{round(better * 1000, 1) + 0.0:+.1f}"])

    header = ["mode", "corner", "check", "sign-off (ns)", "shipped SDC (ns)", "better by (ps)"]
    table = [header] + rows
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"shipped SDC against sign-off, allowed {args.bound * 1000:.1f} ps better: "
          f"{'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
