#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import read_chain_list, trace
from gate_netlist import Netlist

OPEN_NET = "gate_fault_open"


def statement_span(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    escaped = "\\" + instance + " "
    for name in (escaped, instance + " "):
        match = re.search(r"\n\s*\w+\s+" + re.escape(name) + r"\s*\(", text)
        if match:
            return match.start(), text.index(";\n", match.start())
    raise KeyError(f"no instance {instance}")


def connection(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise KeyError(f"{instance} has no pin {pin}")
    return match.group(1)


def reconnect(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise KeyError(f"{instance} has {count} pins {pin}")
    return text[:start] + statement + text[end:]


def write_chain_list(path, chains):
    with open(path, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['index']} {chain['clock']} {len(chain['flops'])}\n")
            for flop in chain["flops"]:
                handle.write(f"  {flop}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["skip-flop", "end-on-sync", "open-input"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output", help="broken netlist")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--instance", default="u_regs.irq_q$_DFF_P_")
    parser.add_argument("--pin", default="D")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    chains = read_chain_list(args.chains)
    output_chains = args.output.rsplit(".", 1)[0] + ".chains.txt"

    # FLOP LEFT OUT
    # The middle flop of a chain leaves the scan path and holds its own value, while the list keeps it.
    if args.fault == "skip-flop":
        flops = chains[args.chain]["flops"]
        middle = len(flops) // 2
        text = reconnect(text, flops[middle + 1], "SCD", connection(text, flops[middle], "SCD"))
        text = reconnect(text, flops[middle], "SCD", connection(text, flops[middle], "Q"))
        print(f"chain {args.chain}: {flops[middle]} taken off the scan path")

    # CHAIN ENDING ON A FIRST STAGE
    # A synchronizer's first stage of the chain moves to its end, and the list follows, so that
    # only the ending is wrong.
    elif args.fault == "end-on-sync":
        flops = chains[args.chain]["flops"]
        stages = [k for k, flop in enumerate(flops) if re.search(r"\.stage1_q(\[\d+\])?\$", flop)]
        if not stages or stages[0] == len(flops) - 1:
            raise SystemExit(f"chain {args.chain} has no first stage to move")
        k = stages[0]
        port_driver, port_pin = Netlist(args.netlist).driver[f"scan_out[{args.chain}]"]
        if not port_driver or port_pin != "X":
            raise SystemExit(f"scan_out[{args.chain}] is not driven by a buffer")
        text = reconnect(text, flops[k + 1], "SCD", connection(text, flops[k], "SCD"))
        text = reconnect(text, flops[k], "SCD", connection(text, flops[-1], "Q"))
        text = reconnect(text, port_driver, "A", connection(text, flops[k], "Q"))
        flops.append(flops.pop(k))
        print(f"chain {args.chain} now ends on {flops[-1]}")

    # UNDRIVEN INPUT
    else:
        header_end = text.index(");\n") + 3
        text = text[:header_end] + f" wire {OPEN_NET};\n" + text[header_end:]
        text = reconnect(text, args.instance, args.pin, OPEN_NET)
        print(f"{args.instance} pin {args.pin} left undriven")

    with open(args.output, "w") as handle:
        handle.write(text)
    write_chain_list(output_chains, chains)

    # The fault must show in the copy, or the demonstration proves nothing.
    if args.fault != "open-input":
        flops, _, problems = trace(Netlist(args.output), args.chain)
        if flops == chains[args.chain]["flops"] and args.fault == "skip-flop":
            raise SystemExit("the broken copy still traces as the list")
        if args.fault == "end-on-sync" and (problems or flops != chains[args.chain]["flops"]):
            raise SystemExit(f"the moved chain does not trace as its new list: {problems[:2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
