#!/usr/bin/env python3
import json
import sys
from pathlib import Path


def main(argv):
    if len(argv) != 3 or argv[2] not in ("top", "files"):
        sys.exit("usage: design_files.py DESIGN.json top|files")
    path = Path(argv[1])
    if not path.is_file():
        sys.exit(f"design_files.py: {path} does not exist yet")
    design = json.loads(path.read_text())
    if argv[2] == "top":
        print(design["top"])
        return
    files = design.get("verilog") or design.get("files") or []
    if not files:
        sys.exit(f"design_files.py: {path} lists no source files")
    print(" ".join(files))


if __name__ == "__main__":
    main(sys.argv)
