#!/usr/bin/env python3
import argparse
import re
import sys

from gate_netlist import Netlist, plain

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")


def read_chain_list(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
            elif chains and len(words) == 1:
                chains[-1]["flops"].append(plain(words[0]))
            else:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
    return chains


# A scan output may be gated by test_mode or scan_en, so that it rests low in functional mode.
TEST_ENABLES = ("test_mode", "scan_en")


def scan_loads(netlist, net):
    loads = netlist.forward(net, TEST_ENABLES)
    return [(instance, pin, inverted) for instance, pin, inverted in loads
            if (instance and pin == "SCD") or (not instance and pin.startswith("scan_out["))]


def trace(netlist, index):
    """Flops from scan_in[index] to scan_out[index], with the inversions on the way."""
    flops = []
    inversions = 0
    problems = []
    net = f"scan_in[{index}]"
    seen = set()
    while True:
        loads = scan_loads(netlist, net)
        if len(loads) != 1:
            where = flops[-1] if flops else net
            problems.append(f"{where} reaches {len(loads)} scan inputs or outputs: {loads[:4]}")
            return flops, inversions, problems
        instance, pin, inverted = loads[0]
        inversions += inverted
        if not instance:
            if pin != f"scan_out[{index}]":
                problems.append(f"chain ends on {pin}")
            return flops, inversions, problems
        if instance in seen:
            problems.append(f"loop at {instance}")
            return flops, inversions, problems
        seen.add(instance)
        flops.append(instance)
        net = netlist.net(instance, "Q")


def first_stages(netlist, domain, async_inputs, related):
    """Registers that take a signal from an unrelated clock or an asynchronous pin."""
    group = {}
    for clocks in related:
        for clock in clocks:
            group[clock] = clocks[0]
    found = {}
    for flop, clock in domain.items():
        if re.search(r"\.stage1_q(\[\d+\])?\$", flop):
            found[flop] = "named as a synchronizer's first stage"
            continue
        driver, pin, _ = netlist.source(netlist.net(flop, "D"))
        if driver == "" and pin in async_inputs:
            found[flop] = f"D from the asynchronous input {pin}"
        elif driver and driver in domain and group.get(domain[driver], domain[driver]) != group.get(clock, clock):
            found[flop] = f"D from {driver} on {domain[driver]}"
        elif driver and netlist.cells[driver].startswith("sg13g2_tie"):
            reset, reset_pin, _ = netlist.source(netlist.net(flop, "RESET_B"))
            if reset == "" and reset_pin in async_inputs:
                found[flop] = f"constant D, cleared by the asynchronous input {reset_pin}"
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list that the scan stitching wrote")
    parser.add_argument("--async-inputs", nargs="*", default=[])
    parser.add_argument("--related", nargs="*", default=[], help="clocks of a fixed phase, as a,b")
    parser.add_argument("--plusargs", help="write the chain lengths for the shift bench here")
    args = parser.parse_args()

    chains = read_chain_list(args.chains)
    netlist = Netlist(args.netlist)
    related = [group.split(",") for group in args.related]
    problems = []

    # RECORDED CHAINS
    if [chain["index"] for chain in chains] != list(range(8)):
        problems.append(f"{args.chains} lists chains {[chain['index'] for chain in chains]}, not 0 to 7")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {chain['index']}: length {chain['length']} but {len(chain['flops'])} flops listed")

    # SPARE FLOPS
    # A spare flop has every input on a tie cell, its clock too, and stays off the chains.
    spares = []
    for name, cell in netlist.cells.items():
        if not SCAN_FLOP.match(cell):
            continue
        clock = netlist.driver.get(netlist.net(name, "CLK"))
        if not clock or not netlist.cells.get(clock[0], "").startswith("sg13g2_tie"):
            continue
        spares.append(name)
        for pin in ("D", "SCD", "SCE", "RESET_B"):
            driver = netlist.driver.get(netlist.net(name, pin))
            if not driver or not netlist.cells.get(driver[0], "").startswith("sg13g2_tie"):
                problems.append(f"spare flop {name}: {pin} is not tied")

    # CLOCK DOMAINS
    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell) and name not in spares]
    domain = {flop: netlist.clock_root(flop) for flop in scan_flops}
    for flop, clock in domain.items():
        if clock is None:
            problems.append(f"{flop}: no clock port found behind its CLK pin")
    stages = first_stages(netlist, domain, set(args.async_inputs), related)

    # TRACE
    on_chain = {}
    print(f"{'chain':>5} {'clock':>9} {'listed':>7} {'traced':>7} {'inverted':>8}  last flop")
    for chain in chains:
        index = chain["index"]
        flops, inversions, trace_problems = trace(netlist, index)
        problems += [f"chain {index}: {text}" for text in trace_problems]
        last = flops[-1] if flops else "-"
        print(f"{index:>5} {chain['clock']:>9} {chain['length']:>7} {len(flops):>7} {inversions % 2:>8}  {last}")
        if flops != chain["flops"]:
            for position, (traced, listed) in enumerate(zip(flops, chain["flops"])):
                if traced != listed:
                    problems.append(f"chain {index}: flop {position} is {traced} in the netlist, {listed} in the list")
                    break
            else:
                problems.append(f"chain {index}: {len(flops)} flops traced, {len(chain['flops'])} listed")
        for flop in flops:
            if flop in on_chain:
                problems.append(f"{flop} is on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index
            if domain.get(flop) != chain["clock"]:
                problems.append(f"chain {index}: {flop} is clocked by {domain.get(flop)}, not {chain['clock']}")
        if flops and flops[-1] in stages:
            problems.append(f"chain {index} ends on a synchronizer's first stage: {flops[-1]} ({stages[flops[-1]]})")
        chain["inverted"] = inversions % 2
    for flop in scan_flops:
        if flop not in on_chain:
            problems.append(f"{flop} is on no chain")
    print(f"{len(scan_flops)} scan flops, {len(on_chain)} on chains, {len(stages)} synchronizer first stages, "
          f"{len(spares)} spare flops with every input tied")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain in chains:
                handle.write(f"+length{chain['index']}={chain['length']} +inverted{chain['index']}={chain['inverted']}\n")

    for text in problems[:50]:
        print("FAULT", text)
    if problems:
        print(f"SCAN CHAINS FAIL: {len(problems)} faults")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
