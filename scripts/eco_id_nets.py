#!/usr/bin/env python3
"""Find the nets of the ID read path in a routed netlist, by their function."""
import argparse
import random
import re
import sys
from collections import defaultdict

ADDRESS_BITS = 12
FLOP_OUTPUTS = {"Q", "Q_N"}
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            block = body[pin.end():pin.end() + 4000]
            function = re.search(r'^\s*function\s*:\s*"([^"]*)"', block[:block.find("timing")] if "timing" in block else block,
                                 re.M)
            direction = re.search(r'direction\s*:\s*"?(\w+)', block)
            if function and direction and direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1)
        functions[match.group(1)] = outputs
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*?)\)', body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs or pin in FLOP_OUTPUTS or pin.startswith("L_"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def function_of(self, net):
        """The driver's function, or None for a port, a flop or a macro."""
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        function = self.functions.get(master, {}).get(pin)
        # A flop's or latch's output names its internal state, which is no pin
        if function is None or any(name not in pins for name in re.findall(r"[A-Za-z_]\w*", function)):
            return None
        return function


def expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


class Simulation:
    """Bit-parallel values of every net over a set of patterns. Address bits run through all their
    values, over and over; a leaf given in fixed (port, flop output, macro output) holds its value,
    and every other leaf takes random values."""

    def __init__(self, netlist, patterns, seed, fixed=None):
        self.netlist = netlist
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.values = {net: self.mask if value else 0 for net, value in (fixed or {}).items()}
        self.address = {}
        for bit in range(ADDRESS_BITS):
            value = 0
            for pattern in range(patterns):
                if (pattern >> bit) & 1:
                    value |= 1 << pattern
            self.address[f"axil_araddr[{bit}]"] = value
        self.leaves = set()

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.address:
                self.values[current] = self.address[current]
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
                stack.pop()
                continue
            function = self.netlist.function_of(current)
            if function is None:
                self.values[current] = self.random.getrandbits(self.patterns)
                self.leaves.add(current)
                stack.pop()
                continue
            master, pins = self.netlist.cells[self.netlist.driver[current][0]]
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
            missing = [pins[name] for name in names if pins.get(name, "") not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[pins[name]] for name in names}
            self.values[current] = eval(expression(function), {}, scope) & self.mask
            stack.pop()
        return self.values[net]


def cone(netlist, net, depth):
    """Nets in the fan-in of net, within depth cells, stopping at flops and ports."""
    found = {net: 0}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        level = found[current]
        if level >= depth or netlist.function_of(current) is None:
            continue
        master, pins = netlist.cells[netlist.driver[current][0]]
        for pin, source in pins.items():
            if (netlist.driver.get(source) or (None, None))[0] == netlist.driver[current][0]:
                continue
            if source and source not in found:
                found[source] = level + 1
                frontier.append(source)
    return found


def address_only(netlist, net, memo):
    """True when net depends on the read address ports alone."""
    if net in memo:
        return memo[net]
    memo[net] = False
    if net.startswith("axil_araddr["):
        memo[net] = True
        return True
    function = netlist.function_of(net)
    if function is None:
        return False
    master, pins = netlist.cells[netlist.driver[net][0]]
    names = set(re.findall(r"[A-Za-z_]\w*", function))
    memo[net] = all(address_only(netlist, pins[name], memo) for name in names)
    return memo[net]


def flop(netlist, register):
    names = [name for name in netlist.cells if name.startswith(register + "$_")]
    if len(names) != 1:
        sys.exit(f"register {register}: {len(names)} cells in the netlist")
    return names[0]


def through_buffers(netlist, net):
    """The net that drives net through buffers and delay cells alone, and the chain's nets."""
    chain = [net]
    while True:
        if net not in netlist.driver:
            return net, chain
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        if not master.startswith(BUFFERS):
            return net, chain
        net = pins["A"]
        chain.append(net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--id-address", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    netlist = Netlist(read_netlist(arguments.netlist), read_functions(arguments.liberty))
    simulation = Simulation(netlist, 1 << ADDRESS_BITS, arguments.seed)
    word = arguments.id_address >> 2
    select = 0
    for pattern in range(1 << ADDRESS_BITS):
        if pattern >> 2 == word:
            select |= 1 << pattern

    # ID SELECT
    # The read address's decode of the ID word, as one net of the read path
    bit8 = flop(netlist, "u_regs.r_data_q[8]")
    bit9 = flop(netlist, "u_regs.r_data_q[9]")
    next8 = netlist.cells[bit8][1]["D"]
    next9 = netlist.cells[bit9][1]["D"]
    memo = {}
    selects = []
    for net in sorted(set(cone(netlist, next8, 40)) | set(cone(netlist, next9, 40))):
        if address_only(netlist, net, memo) and simulation.value(net) == select:
            selects.append(net)
    if len(selects) != 1:
        sys.exit(f"ID select: {len(selects)} nets decode word {word} of the read address ({' '.join(selects)})")
    id_select = selects[0]

    # LOAD CONDITION
    # An accepted read: axil_arvalid and axil_arready together. axil_arready holds the reset.
    load = simulation.value("axil_arvalid") & simulation.value("axil_arready")
    loads_found = [net for net in cone(netlist, next8, 3) if simulation.value(net) == load]
    if not loads_found:
        sys.exit("load condition: no net of bit 8's next value equals axil_arvalid and axil_arready")
    read_load = min(loads_found, key=lambda net: cone(netlist, next8, 3)[net])

    # BIT 8 AHEAD OF THE LOAD MUX
    # The cell that takes the load condition beside the read value; the read value is the input
    # paired with it that depends on neither the load nor the held bit.
    held8 = next(pin_net for pin, pin_net in netlist.cells[bit8][1].items() if pin == "Q")
    value8 = None
    for net, level in sorted(cone(netlist, next8, 3).items(), key=lambda item: item[1]):
        if net in (read_load, held8) or netlist.function_of(net) is None:
            continue
        inner = cone(netlist, net, 40)
        if read_load in inner or held8 in inner:
            continue
        if (simulation.value(net) & load) == (simulation.value(next8) & load) and len(netlist.loads[net]) == 1:
            value8 = net
            break
    if value8 is None:
        sys.exit("bit 8: no net ahead of the load mux")

    # BIT 9 AT ITS LOGIC
    # The last logic cell's output ahead of the flop's buffers and delay cells
    next9_logic, chain9 = through_buffers(netlist, next9)

    # THE ID WHERE IT LOADS
    # The leaves of the load condition are held at values that make it 1 in every pattern, and the
    # read address runs through all its values sixteen times over random values of every other
    # leaf: bit 8's read value must be 1 and bit 9's logic 0 wherever the ID is selected.
    leaves = sorted(net for net in set(cone(netlist, "axil_arvalid", 40)) | set(cone(netlist, "axil_arready", 40))
                    if netlist.function_of(net) is None)
    if len(leaves) > 16:
        sys.exit(f"load condition: {len(leaves)} leaves, too many to search")
    held = None
    for values in range(1 << len(leaves)):
        fixed = {net: (values >> index) & 1 for index, net in enumerate(leaves)}
        trial = Simulation(netlist, 1, arguments.seed, fixed)
        if trial.value("axil_arvalid") & trial.value("axil_arready"):
            held = fixed
            break
    if held is None:
        sys.exit(f"load condition: no values of {' '.join(leaves)} accept a read")
    patterns = 16 << ADDRESS_BITS
    loading = Simulation(netlist, patterns, arguments.seed, held)
    selected = 0
    for pattern in range(patterns):
        if (pattern % (1 << ADDRESS_BITS)) >> 2 == word:
            selected |= 1 << pattern
    if loading.value(value8) & selected != selected:
        sys.exit(f"bit 8: read value {value8} is not 1 wherever the ID is selected")
    if loading.value(next9_logic) & selected:
        sys.exit(f"bit 9: {next9_logic} is not 0 where the ID loads")
    print(f"load condition held at 1 by {' '.join(f'{net}={value}' for net, value in held.items())}")

    with open(arguments.out, "w") as out:
        for key, net in (("id_select", id_select), ("read_load", read_load), ("read_value_8", value8),
                         ("next_9", next9_logic)):
            out.write(f"{key} {net}\n")
    for key, net in (("id_select", id_select), ("read_load", read_load), ("read_value_8", value8),
                     ("next_9", next9_logic)):
        driver = netlist.driver[net]
        print(f"{key} {net}: driven by {driver[0]} ({netlist.cells[driver[0]][0]}), {len(netlist.loads[net])} loads")
    print(f"bit 9's buffers and delay cells to its flop: {len(chain9) - 1}")


if __name__ == "__main__":
    main()
