#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SLACK_LINE = re.compile(r"^slack (with the port drivers|without the port drivers|at registers): "
                        r"setup (-?\d+\.\d+) hold (-?\d+\.\d+)$")
CHECKS = ("setup", "hold")


def session_slack(path):
    """The worst setup and hold slack that a session printed, by what it timed."""
    found = {}
    if Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            match = SLACK_LINE.match(line.strip())
            if match:
                found[match.group(1)] = dict(zip(CHECKS, (float(match.group(2)), float(match.group(3)))))
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold the view sessions' worst slack to sign-off's figures")
    parser.add_argument("report", help="report.json of the sign-off run that the views were made from")
    parser.add_argument("logs", help="folder of the sessions' logs, slack_MODE_CORNER.log and timing_MODE_CORNER.log")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    args = parser.parse_args()

    figures = json.loads(Path(args.report).read_text()).get("figures", {})
    tolerance = args.tolerance + 1e-9
    faults = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            logs = {kind: Path(args.logs) / f"{kind}_{mode}_{corner}.log" for kind in ("slack", "timing")}
            views = session_slack(logs["slack"])
            model = session_slack(logs["timing"])
            missing = [f"{logs['slack']}: slack {kind}" for kind in ("with the port drivers", "at registers")
                       if kind not in views]
            missing += [f"{logs['timing']}: slack {kind}" for kind in
                        ("without the port drivers", "with the port drivers", "at registers") if kind not in model]
            for what in missing:
                faults.append(f"{mode} {corner}: no line for {what}")
            if missing:
                continue
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    faults.append(f"{mode} {corner}: sign-off has no figure {key}")
                    continue
                signoff = figures[key]
                full = views["with the port drivers"][check]
                session = model["with the port drivers"][check]
                inside = (views["at registers"][check], model["at registers"][check])
                if abs(full - signoff) > tolerance:
                    faults.append(f"{mode} {corner}: {check} slack of the views {full:+.4f} ns, sign-off's {signoff:+.4f} ns")
                if abs(inside[1] - inside[0]) > tolerance:
                    faults.append(f"{mode} {corner}: {check} slack at registers {inside[1]:+.4f} ns in the model's "
                                  f"session, {inside[0]:+.4f} ns in sign-off's timer")
                if session - signoff > tolerance:
                    faults.append(f"{mode} {corner}: the model's session reads {check} slack {session:+.4f} ns, "
                                  f"better than sign-off's {signoff:+.4f} ns")
                rows.append([mode, corner, check, signoff, full, full - signoff, session, session - signoff,
                             inside[0], inside[1], inside[1] - inside[0], model["without the port drivers"][check]])

    header = ["mode", "corner", "check", "sign-off", "views", "difference", "model's session", "difference",
              "at registers", "model's session", "difference", "without drivers"]
    table = [header] + [row[:3] + [f"{round(value, 4) + 0.0:+.4f}" for value in row[3:]] for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    if rows:
        largest = max(abs(row[column]) for row in rows for column in (5, 10))
        print(f"largest difference of the views and at registers {largest * 1000:.1f} ps, "
              f"allowed {args.tolerance * 1000:.1f} ps")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"slack against sign-off: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
