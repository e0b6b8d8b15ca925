import re

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "Z"}
BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$|sg13g2_dlygate\w+$")
INVERTER_CELLS = re.compile(r"sg13g2_inv_\d+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|[(){},.;]")


def plain(name):
    """Name without escapes, as the layout's reports print it."""
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}         # port name -> direction, bits expanded
        self.cells = {}         # instance -> cell name
        self.pins = {}          # instance -> {pin: [net, ...]}
        self.driver = {}        # net -> (instance, pin) or ("", port)
        self.loads = {}         # net -> [(instance, pin), ...]
        self._read()

    def _read(self):
        with open(self.path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        for statement in body.split(";\n"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self._port(words[0], words[1])
            elif words[0] in ("wire", "assign"):
                if words[0] == "assign":
                    raise ValueError(f"{self.path}: assign statements are not expected: {statement[:80]}")
            else:
                self._instance(statement)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads.setdefault(port, []).append(("", port))

    def _port(self, direction, rest):
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", rest)
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction
        else:
            self.ports[rest.strip()] = direction

    def _instance(self, statement):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[2] != "(":
            raise ValueError(f"{self.path}: unparsed statement: {statement[:80]}")
        cell, instance = tokens[0], plain(tokens[1])
        self.cells[instance] = cell
        pins = {}
        k = 3
        while k < len(tokens) and tokens[k] != ")":
            if tokens[k] == ",":
                k += 1
                continue
            if tokens[k] != "." or tokens[k + 2] != "(":
                raise ValueError(f"{self.path}: unparsed pin in {instance}")
            pin = tokens[k + 1]
            k += 3
            nets = []
            while tokens[k] != ")":
                if tokens[k] not in "{},":
                    nets.append(plain(tokens[k]))
                k += 1
            k += 1
            pins[pin] = nets
            for net in nets:
                if "'" in net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.pins[instance] = pins

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def is_buffer(self, instance):
        return bool(BUFFER_CELLS.match(self.cells.get(instance, "")))

    def is_inverter(self, instance):
        return bool(INVERTER_CELLS.match(self.cells.get(instance, "")))

    def enabled_by(self, instance, pin, ports):
        """True for an AND gate whose other input comes from one of the ports."""
        if not ports or not re.match(r"sg13g2_and2_\d+$", self.cells.get(instance, "")):
            return False
        other = self.net(instance, "B" if pin == "A" else "A")
        driver, port, inverted = self.source(other)
        return driver == "" and port in ports and not inverted

    def forward(self, net, enables=()):
        """Loads reached from a net through buffers, inverters and AND gates that one of the
        enable ports opens, each with its inversion."""
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance and (self.is_buffer(instance) or self.is_inverter(instance)):
                    output = self.net(instance, "X" if self.is_buffer(instance) else "Y")
                    stack.append((output, inverted ^ self.is_inverter(instance)))
                elif instance and self.enabled_by(instance, pin, enables):
                    stack.append((self.net(instance, "X"), inverted))
                else:
                    found.append((instance, pin, inverted))
        return found

    def source(self, net):
        """Driver of a net behind buffers and inverters."""
        inverted = False
        while True:
            instance, pin = self.driver.get(net, (None, None))
            if instance and (self.is_buffer(instance) or self.is_inverter(instance)):
                inverted ^= self.is_inverter(instance)
                net = self.net(instance, "A")
                continue
            return instance, pin, inverted

    def clock_root(self, instance):
        """Clock port of a register, through the tree and the clock gates."""
        net = self.net(instance, "CLK")
        for _ in range(1000):
            driver, pin, _ = self.source(net)
            if driver is None:
                return None
            if driver == "":
                return pin
            if self.cells[driver].startswith("sg13g2_slgcp") or self.cells[driver].startswith("sg13g2_lgcp"):
                net = self.net(driver, "CLK")
                continue
            return None
        return None
