#!/usr/bin/env python3
import re
import sys


# Turns output ports of a flat Verilog netlist into plain wires, for a comparison that leaves
# those outputs out.
def main(argv):
    if len(argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST_IN NETLIST_OUT PORT ...")
    text = open(argv[1]).read()
    for port in argv[3:]:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"remove_ports.py: {port} is no port of {argv[1]}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(r"\boutput(\s+(?:\[[^\]]+\]\s+)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports.py: no output declaration of {port}")
    open(argv[2], "w").write(text)


if __name__ == "__main__":
    main(sys.argv)
