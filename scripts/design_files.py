#!/usr/bin/env python3
import json
import sys
from pathlib import Path


def main(argv):
    if len(argv) != 3 or argv[2] not in ("top", "files", "bench-files", "bench-runs", "period"):
        sys.exit("usage: design_files.py DESIGN.json top|files|bench-files|bench-runs|period")
    path = Path(argv[1])
    if not path.is_file():
        sys.exit(f"design_files.py: {path} does not exist yet")
    design = json.loads(path.read_text())
    if argv[2] == "top":
        print(design["top"])
        return
    # the first clock's period, which the bench takes as +period_ns
    if argv[2] == "period":
        clocks = design.get("clocks") or []
        if not clocks or "period_ns" not in clocks[0]:
            sys.exit(f"design_files.py: {path} gives no period for its first clock")
        print(clocks[0]["period_ns"])
        return
    if argv[2] == "bench-files":
        files = design.get("bench", {}).get("files") or []
        if not files:
            sys.exit(f"design_files.py: {path} names no bench files")
        print(" ".join(files))
        return
    if argv[2] == "bench-runs":
        runs = [args.split() for args in design["bench"]["plusargs"]]
        if not runs or any(len(args) != 1 or not args[0].startswith("+test=") for args in runs):
            sys.exit(f"design_files.py: {path} has a bench run that is not a single +test=NAME")
        print(" ".join(args[0][len("+test="):] for args in runs))
        return
    files = design.get("verilog") or design.get("files") or []
    if not files:
        sys.exit(f"design_files.py: {path} lists no source files")
    print(" ".join(files))


if __name__ == "__main__":
    main(sys.argv)
