# Flat netlist reader

import re

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$", re.S)

# Buffer-like cells by master prefix: input pin, output pin, inverting
PASS_CELLS = {
    "sg13g2_buf_": ("A", "X", False),
    "sg13g2_dlygate": ("A", "X", False),
    "sg13g2_inv_": ("A", "Y", True),
}

# Gates that pass the chain only while test_mode is high, as at each scan_out port
TEST_MODE_GATES = {
    "sg13g2_and2_": ("A", "X", "B"),
}

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def net_name(text):
    """Return a net name without the escape and the trailing space."""
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def pass_cell(master):
    for prefix, pins in PASS_CELLS.items():
        if master.startswith(prefix):
            return pins
    return None


class Instance:
    def __init__(self, master, name, connections, index):
        self.master = master
        self.name = name
        self.connections = connections
        self.index = index

    def net(self, pin):
        raw = self.connections.get(pin)
        return net_name(raw) if raw else None


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index("module"):text.rindex("endmodule")]
        self.statements = body.split(";")
        self.instances = {}
        self.aliases = {}
        self.drivers = {}
        self.loads = {}
        self.outputs = set()

        # Parse the output ports, the instances and the port assignments
        for index, statement in enumerate(self.statements):
            match = OUTPUT.match(statement)
            if match:
                if match.group(1) is None:
                    self.outputs.add(match.group(3))
                else:
                    low, high = sorted((int(match.group(1)), int(match.group(2))))
                    self.outputs.update(f"{match.group(3)}[{bit}]" for bit in range(low, high + 1))
                continue
            match = ASSIGN.match(statement)
            if match:
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            connections = {pin: raw for pin, raw in CONNECTION.findall(match.group(3))}
            instance = Instance(match.group(1), net_name(match.group(2)), connections, index)
            self.instances[instance.name] = instance

        # Index drivers and loads by net
        for instance in self.instances.values():
            for pin, raw in instance.connections.items():
                if not raw or raw.startswith("{"):
                    continue
                net = net_name(raw)
                if pin in OUTPUT_PINS or pin == "A_DOUT":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

        # Map each net to the output ports that it drives
        self.port_of = {port: [port] for port in self.outputs}
        for port, net in self.aliases.items():
            if port in self.outputs:
                self.port_of.setdefault(net, []).append(port)

    def resolve(self, net):
        return self.aliases.get(net, net)

    def buffered_from(self, net):
        """Follow a net back through buffers and inverter pairs, which repair may put on test_mode,
        to its source net. A net behind an odd number of inverters has no source here."""
        net = self.resolve(net)
        inverted = False
        for _ in range(32):
            driver = self.drivers.get(net)
            if driver is None or not driver[0].master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                break
            inverted = inverted != driver[0].master.startswith("sg13g2_inv_")
            net = self.resolve(driver[0].net("A") or "")
        return None if inverted else net

    def scan_flops(self):
        return [instance for instance in self.instances.values() if "SCD" in instance.connections]

    def successors(self, net):
        """Follow a net through buffers and inverters to its scan data pins and ports.

        Returns a list of (kind, target, inverted), kind being "flop" or "port".
        """
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.port_of.get(current, []):
                found.append(("port", port, inverted))
            for instance, pin in self.loads.get(current, []):
                if pin == "SCD":
                    found.append(("flop", instance, inverted))
                    continue
                gate = next((pins for prefix, pins in TEST_MODE_GATES.items()
                             if instance.master.startswith(prefix)), None)
                if gate and pin == gate[0] and self.buffered_from(instance.net(gate[2]) or "") == self.resolve("test_mode"):
                    output = instance.net(gate[1])
                    if output:
                        pending.append((output, inverted))
                    continue
                pins = pass_cell(instance.master)
                if pins and pin == pins[0]:
                    output = instance.net(pins[1])
                    if output:
                        pending.append((output, inverted != pins[2]))
        return found

    def clock_root(self, net, depth=0):
        """Trace a clock net back through buffers, inverters and clock gates to an input port."""
        net = self.resolve(net)
        if depth > 64:
            return None
        driver = self.drivers.get(net)
        if driver is None:
            return net
        instance, pin = driver
        pins = pass_cell(instance.master)
        if pins and pin == pins[1]:
            return self.clock_root(instance.net(pins[0]), depth + 1)
        if pin == "GCLK":
            return self.clock_root(instance.net("CLK"), depth + 1)
        return None
