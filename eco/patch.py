#!/usr/bin/env python3
"""Functional patch from the routed netlist to the resynthesized netlist."""

import argparse
import collections
import itertools
import random
import re
import subprocess
import sys

sys.setrecursionlimit(200000)

WIDTH = 65536
MASK = (1 << WIDTH) - 1
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}
SCAN_TWINS = {'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1', 'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2',
              'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1', 'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2'}
FANOUT_LIMIT = 8
REPEATER_DISTANCE = 400000
BUFFER_COST = 500000


def log(text):
    print('eco patch: ' + text, flush=True)


def plain(name):
    return name.replace('\\', '')


def database_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end())
            sequential = re.search(r'\n\s*(ff|latch|statetable)\s*\(', body) is not None
            pins = {}
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                base = re.sub(r'\[.*\]$', '', pin.group(2))
                if direction and base not in pins:
                    pins[base] = (direction.group(1), function.group(1) if function else None)
            cells[name] = {'sequential': sequential or any(
                d == 'output' and f is None for d, f in pins.values()), 'pins': pins}
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        brace = text.find('}', position)
        opening = text.find('{', position, brace)
        if opening >= 0:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = brace + 1
    return text[start:position]


# Netlists

class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.insts = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(set)
        self.places = {}
        self.port_nets = {}
        self.names = {}
        self.journal = None

    def undo(self, journal):
        """Reverse the connections made since a journal was started."""
        self.journal = None
        for inst, pin, net, connected in reversed(journal):
            if connected:
                self.disconnect(inst, pin)
            else:
                self.connect(inst, pin, net)

    def direction(self, master, pin):
        return self.cells[master]['pins'][re.sub(r'\[\d+\]$', '', pin)][0]

    def is_cut(self, inst):
        master = self.insts[inst][0]
        return self.cells[master]['sequential']

    def connect(self, inst, pin, net):
        master, pins = self.insts[inst]
        pins[pin] = net
        if self.journal is not None:
            self.journal.append((inst, pin, net, True))
        if self.direction(master, pin) == 'output':
            self.driver[net] = (inst, pin)
        else:
            self.loads[net].add((inst, pin))

    def disconnect(self, inst, pin):
        master, pins = self.insts[inst]
        net = pins.pop(pin)
        if self.journal is not None:
            self.journal.append((inst, pin, net, False))
        if self.direction(master, pin) == 'output':
            del self.driver[net]
        else:
            self.loads[net].discard((inst, pin))
        return net

    def function(self, inst, pin):
        master = self.insts[inst][0]
        return self.cells[master]['pins'][pin][1]


def read_verilog(path, cells):
    netlist = Netlist(cells)
    text = open(path).read()
    body = re.search(r'module\s+\w+\s*\((.*?)\);(.*)endmodule', text, re.S).group(2)
    for direction, bits, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            name = name.strip()
            if bits:
                high, low = map(int, bits[1:-1].split(':'))
                for bit in range(low, high + 1):
                    netlist.ports['%s[%d]' % (name, bit)] = direction
            else:
                netlist.ports[name] = direction
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$', body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ('input', 'output', 'wire', 'assign'):
            continue
        if master not in cells:
            raise SystemExit('eco patch: no Liberty view of %s' % master)
        name = plain(name)
        netlist.insts[name] = (master, {})
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(,|$)', connections, re.S):
            pin_name, expression = pin.group(1), pin.group(2).strip()
            if not expression:
                continue
            if expression.startswith('{'):
                items = [plain(item.strip()) for item in expression[1:-1].split(',')]
                for offset, item in enumerate(items):
                    netlist.connect(name, '%s[%d]' % (pin_name, len(items) - 1 - offset), item)
            else:
                netlist.connect(name, pin_name, plain(expression))
    for port, direction in netlist.ports.items():
        if direction == 'input':
            netlist.driver[port] = ('<port>', port)
        else:
            netlist.loads[port].add(('<port>', port))
    return netlist


def read_dump(path, cells):
    """Read the connectivity that the layout stage writes from its database."""
    netlist = Netlist(cells)
    names = netlist.names
    inst = None
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'port':
            port, direction, net = plain(fields[1]), fields[2], plain(fields[3])
            names[port] = fields[1]
            names[net] = fields[3]
            netlist.ports[port] = 'input' if direction == 'INPUT' else 'output'
            if direction == 'INPUT':
                netlist.driver[net] = ('<port>', port)
            else:
                netlist.loads[net].add(('<port>', port))
            netlist.port_nets[port] = net
        elif fields[0] == 'inst':
            inst = plain(fields[1])
            names[inst] = fields[1]
            if fields[2] not in cells:
                raise SystemExit('eco patch: no Liberty view of %s' % fields[2])
            netlist.insts[inst] = (fields[2], {})
            netlist.places[inst] = (int(fields[3]), int(fields[4]))
        elif fields[0] == 'pin':
            names[plain(fields[2])] = fields[2]
            netlist.connect(inst, fields[1], plain(fields[2]))
    return netlist


# Signatures

class Vectors:
    """Random values for the cut points, the same for both netlists.

    Each bus splits the vectors into four classes: plain random, mostly 0, mostly 1, and small
    numbers (bits 3 and up at 0). Decodes of wide words and comparisons of two pointers then come
    true often enough to be told apart.
    """

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}
        self.slices = {}
        self.zeroed = set()

    def zeroing(self, keys):
        """The same draws with the given cut points held at 0."""
        other = Vectors(0)
        other.random, other.values, other.slices = self.random, self.values, self.slices
        other.zeroed = set(keys)
        return other

    def bus_slices(self, group):
        if group not in self.slices:
            first = self.random.getrandbits(WIDTH)
            second = self.random.getrandbits(WIDTH)
            self.slices[group] = (first & second, first & ~second & MASK, ~first & second & MASK)
        return self.slices[group]

    def value(self, key):
        if key in self.zeroed:
            return 0
        if key not in self.values:
            name = '/'.join(key)
            low, high, small = self.bus_slices(re.sub(r'\[\d+\]', '', name))
            bits = re.findall(r'\[(\d+)\]', name)
            bit = int(bits[-1]) if bits else 0
            draw = self.random.getrandbits
            mostly_zero = draw(WIDTH) & draw(WIDTH) & draw(WIDTH) & draw(WIDTH)
            mostly_one = (draw(WIDTH) | draw(WIDTH) | draw(WIDTH) | draw(WIDTH)) & MASK
            plain_bits = draw(WIDTH)
            value = (plain_bits & ~(low | high | small)) | (mostly_zero & low) | (mostly_one & high)
            if bit < 3:
                value |= plain_bits & small
            self.values[key] = value & MASK
        return self.values[key]


FUNCTIONS = {}


def compile_function(text):
    if text not in FUNCTIONS:
        expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
        pins = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression)))
        if expression.strip() == '1':
            expression = 'MASK'
        FUNCTIONS[text] = (pins, eval('lambda %s: (%s) & MASK' % (', '.join(pins), expression), {'MASK': MASK}))
    return FUNCTIONS[text]


class Simulator:
    def __init__(self, netlist, vectors, new_registers=()):
        self.netlist = netlist
        self.vectors = vectors
        self.new_registers = set(new_registers)
        self.values = {}
        self.support = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in CONSTANTS:
            result, support = (MASK if CONSTANTS[net] else 0), False
        else:
            driver = self.netlist.driver.get(net)
            if driver is None:
                result, support = 0, False
            elif driver[0] == '<port>':
                result, support = self.vectors.value(('port', driver[1])), False
            elif self.netlist.is_cut(driver[0]):
                inst, pin = driver
                if pin == 'Q_N':
                    result = ~self.vectors.value((inst, 'Q')) & MASK
                else:
                    result = self.vectors.value((inst, pin))
                support = inst in self.new_registers
            else:
                inst, pin = driver
                pins = self.netlist.insts[inst][1]
                names, function = compile_function(self.netlist.function(inst, pin))
                result = function(*[self.value(pins[name]) for name in names])
                support = any(self.support[pins[name]] for name in names)
        self.values[net] = result
        self.support[net] = support
        return result

    def forget_fanout(self, nets):
        """Drop the values that depend on the given nets."""
        pending = list(nets)
        first = set(nets)
        while pending:
            net = pending.pop()
            if net not in self.values and net not in first:
                continue
            first.discard(net)
            self.values.pop(net, None)
            for inst, pin in self.netlist.loads.get(net, ()):
                if inst == '<port>' or self.netlist.is_cut(inst):
                    continue
                master, pins = self.netlist.insts[inst]
                for other_pin, other in pins.items():
                    if self.netlist.direction(master, other_pin) == 'output':
                        pending.append(other)


def popcount(value):
    return value.bit_count()


def informative(value):
    return 2 <= popcount(value) <= WIDTH - 2


# Exact comparison

def smt_function(function, arguments):
    """A Liberty function as an SMT-LIB term over the given argument terms."""
    tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]', function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [exclusive()]
        while peek() == '+':
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else '(or %s)' % ' '.join(terms)

    def exclusive():
        term = conjunction()
        while peek() == '^':
            take()
            term = '(xor %s %s)' % (term, conjunction())
        return term

    def conjunction():
        terms = [factor()]
        while peek() == '*':
            take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else '(and %s)' % ' '.join(terms)

    def factor():
        token = take()
        if token == '!':
            return '(not %s)' % factor()
        if token == '(':
            term = disjunction()
            take()
            return term
        return {'1': 'true', '0': 'false'}.get(token) or arguments[token]

    return disjunction()


class Prover:
    """Proves a routed net equal to a revised net over their cut points, with the SMT solver z3."""

    def __init__(self, routed, revised):
        self.routed = routed
        self.revised = revised
        self.calls = 0

    def term(self, netlist, net, tag, names, lines, variables):
        key = (tag, net)
        if key in names:
            return names[key]
        if net in CONSTANTS:
            body = 'true' if CONSTANTS[net] else 'false'
        else:
            driver = netlist.driver.get(net)
            if driver is None:
                body = 'false'
            elif driver[0] == '<port>' or netlist.is_cut(driver[0]):
                inst, pin = driver
                cut = ('port', pin) if inst == '<port>' else (inst, 'Q' if pin == 'Q_N' else pin)
                variable = variables.setdefault(cut, 'v%d' % len(variables))
                body = '(not %s)' % variable if pin == 'Q_N' else variable
            else:
                inst, pin = driver
                function = netlist.function(inst, pin)
                pins = netlist.insts[inst][1]
                arguments = {name: self.term(netlist, pins[name], tag, names, lines, variables)
                             for name in compile_function(function)[0]}
                body = smt_function(function, arguments)
        name = '%s%d' % (tag, len(names))
        names[key] = name
        lines.append('(define-fun %s () Bool %s)' % (name, body))
        return name

    def equal(self, routed_net, revised_net):
        names, lines, variables = {}, [], {}
        left = self.term(self.routed, routed_net, 'r', names, lines, variables)
        right = self.term(self.revised, revised_net, 'e', names, lines, variables)
        text = ''.join('(declare-const %s Bool)\n' % v for v in variables.values())
        text += '\n'.join(lines) + '\n(assert (not (= %s %s)))\n(check-sat)\n' % (left, right)
        self.calls += 1
        result = subprocess.run(['z3', '-in', '-T:300'], input=text, capture_output=True, text=True)
        verdict = result.stdout.strip()
        if verdict not in ('sat', 'unsat'):
            raise SystemExit('eco patch: the solver gave no answer (%s)' % (verdict or result.stderr.strip()))
        return verdict == 'unsat'


# Patch

class Patch:
    def __init__(self, routed, revised, vectors, ignored_ports):
        self.routed = routed
        self.revised = revised
        self.vectors = vectors
        self.new_registers = sorted(inst for inst in revised.insts
                                    if revised.is_cut(inst) and inst not in routed.insts)
        self.routed_sim = Simulator(routed, vectors)
        self.revised_sim = Simulator(revised, vectors, self.new_registers)
        self.created_insts = []
        self.created_nets = []
        self.removed_insts = []
        self.ignored_ports = ignored_ports
        self.count = 0
        self.memo = {}
        self.index = None
        self.substitutions = []
        self.units = collections.Counter()
        self.excluded = set()
        self.rewired_points = []
        self.touched = set()
        self.siblings = {}
        self.new_register_nets = {}
        self.prover = None
        self.proven = {}

    def endpoints(self):
        """Input pins of registers, clock gates and macros, and output ports, of the revised netlist."""
        points = []
        for inst, (master, pins) in self.revised.insts.items():
            if self.revised.is_cut(inst):
                for pin, net in pins.items():
                    if self.revised.direction(master, pin) == 'input':
                        points.append((inst, pin))
        for port, direction in self.revised.ports.items():
            if direction == 'output' and not any(re.fullmatch(p, port) for p in self.ignored_ports):
                points.append(('<port>', port))
        return points

    def revised_net(self, point):
        inst, pin = point
        return pin if inst == '<port>' else self.revised.insts[inst][1].get(pin)

    def routed_net(self, point):
        inst, pin = point
        if inst == '<port>':
            return self.routed.port_nets[pin]
        return self.routed.insts[inst][1].get(pin) if inst in self.routed.insts else None

    def matches(self, point):
        routed = self.routed_net(point)
        revised = self.revised_net(point)
        if routed is None:
            return False
        return self.routed_sim.value(routed) == self.revised_sim.value(revised)

    def place_of(self, net):
        """Where a routed net is driven, or for a new net, where its first load sits."""
        driver = self.routed.driver.get(net)
        if driver and driver[0] != '<port>' and driver[0] in self.routed.places:
            return self.routed.places[driver[0]]
        for inst, _ in self.routed.loads.get(net, ()):
            if inst in self.routed.places:
                return self.routed.places[inst]
        return None

    def build_index(self):
        self.index = collections.defaultdict(list)
        for net in list(self.routed.driver):
            self.index[self.routed_sim.value(net)].append(net)

    def new_name(self, prefix, kind):
        self.count += 1
        return '%seco_%s%d' % (prefix, kind, self.count)

    def create_net(self, prefix):
        net = self.new_name(prefix, 'net')
        self.created_nets.append(net)
        return net

    def create_inst(self, name, master, place):
        self.routed.insts[name] = (master, {})
        self.routed.places[name] = place
        self.created_insts.append(name)
        self.units[unit_of(name)] += 1

    def nearest(self, candidates, place):
        """The candidate that reaches a place soonest, by distance and by the buffers ahead of it."""
        def cost(net):
            return self.distance_to(net, place) + self.buffer_depth(net) * BUFFER_COST

        return min(candidates, key=cost)

    def buffer_depth(self, net):
        depth = 0
        driver = self.routed.driver.get(net)
        while driver and driver[0] != '<port>' and not self.routed.is_cut(driver[0]) \
                and self.routed.function(*driver) == 'A' and depth < 50:
            master, pins = self.routed.insts[driver[0]]
            source = next(n for p, n in pins.items() if self.routed.direction(master, p) == 'input')
            driver = self.routed.driver.get(source)
            depth += 1
        return depth

    def tap(self, candidates, place):
        """Pick the nearest net with room for one more load, splitting a full one with a buffer.

        The buffer takes over all but three loads of the net, so that both stay within the fanout limit.
        """
        roomy = [c for c in candidates if len(self.routed.loads.get(c, ())) < FANOUT_LIMIT]
        if roomy:
            source = self.nearest(roomy, place)
            if self.distance_to(source, place) <= REPEATER_DISTANCE or source in self.created_nets:
                return source
            return self.repeat(source, place)
        source = self.nearest(candidates, place)
        driver = self.routed.driver.get(source)
        prefix = unit_prefix(driver[0]) if driver and driver[0] != '<port>' else ''
        loads = sorted(self.routed.loads[source])
        buffered = self.copy_cell('sg13g2_buf_2', {'A': source, 'X': None}, 'tap', place, prefix)
        for inst, pin in loads[3:]:
            if inst == '<port>':
                continue
            self.routed.disconnect(inst, pin)
            self.routed.connect(inst, pin, buffered)
        self.touched.add(source)
        self.index[self.routed_sim.value(source)].append(buffered)
        return buffered

    def repeat(self, source, place):
        """Reach a far net through a strong buffer that starts at its driver."""
        driver = self.routed.driver.get(source)
        prefix = unit_prefix(driver[0]) if driver and driver[0] != '<port>' else ''
        repeated = self.copy_cell('sg13g2_buf_8', {'A': source, 'X': None}, 'repeat', self.place_of(source), prefix)
        self.index[self.routed_sim.value(source)].append(repeated)
        return repeated

    def implement(self, net, place):
        """Give a routed net that carries the function of a revised net, copying gates where needed."""
        # A cached net that lies behind the net being replaced would close a loop through the copy.
        if net in self.memo and self.memo[net] not in self.excluded:
            return self.tap([self.memo[net]], place)
        value = self.revised_sim.value(net)
        driver = self.revised.driver.get(net)
        if net in CONSTANTS:
            master, pin = ('sg13g2_tiehi', 'L_HI') if CONSTANTS[net] else ('sg13g2_tielo', 'L_LO')
            result = self.copy_cell(master, {pin: None}, 'tie', place, '')
        elif driver is not None and driver[0] != '<port>' and driver[0] in self.new_registers:
            result = self.new_register_nets[driver]
        elif informative(value) and self.proven_candidates(value, net, place):
            result = self.tap(self.proven_candidates(value, net, place), place)
        elif driver is None or driver[0] == '<port>' or self.revised.is_cut(driver[0]):
            raise SystemExit('eco patch: no routed net carries %s' % net)
        elif self.revised.function(*driver) == 'A':
            master, pins = self.revised.insts[driver[0]]
            source = next(n for p, n in pins.items() if self.revised.direction(master, p) == 'input')
            result = self.implement(source, place)
        else:
            inst, pin = driver
            master, pins = self.revised.insts[inst]
            inputs = {p: n for p, n in pins.items() if self.revised.direction(master, p) == 'input'}
            complement = ~value & MASK
            ready = all(self.available(n) for n in inputs.values())
            if not ready and self.prover is None and informative(value) and self.available_value(complement):
                source = self.nearest([n for n in self.index[complement] if n not in self.excluded], place)
                result = self.copy_cell('sg13g2_inv_1', {'A': source, 'Y': None}, '', place, unit_prefix(inst))
            else:
                inputs = {p: self.implement(n, place) for p, n in inputs.items()}
                result = self.copy_cell(master, dict(inputs, **{pin: None}), '', place, unit_prefix(inst))
        self.memo[net] = result
        self.index[value].append(result)
        return result

    def proven_candidates(self, value, net, place):
        """The routed nets that carry a revised net's value, and once exact, the nearest proven one."""
        candidates = [n for n in self.index.get(value, ()) if n not in self.excluded]
        if self.prover is None or not candidates:
            return candidates
        key = (net, tuple(sorted(candidates)))
        if key not in self.proven:
            self.proven[key] = []
            for candidate in sorted(candidates, key=lambda c: self.distance_to(c, place))[:3]:
                if self.prover.equal(candidate, net):
                    self.proven[key] = [candidate]
                    break
        return self.proven[key]

    def distance_to(self, net, place):
        here = self.place_of(net)
        return 0 if here is None or place is None else abs(here[0] - place[0]) + abs(here[1] - place[1])

    def available_value(self, value):
        return any(n not in self.excluded for n in self.index.get(value, ()))

    def available(self, net):
        """Tell whether a revised net can be had without copying a gate."""
        if net in self.memo or net in CONSTANTS:
            return True
        driver = self.revised.driver.get(net)
        if driver is not None and driver[0] != '<port>' and driver[0] in self.new_registers:
            return True
        value = self.revised_sim.value(net)
        return informative(value) and self.available_value(value)

    def copy_cell(self, master, connections, kind, place, prefix):
        name = self.new_name(prefix, kind)
        self.create_inst(name, master, place)
        output = None
        for pin, net in connections.items():
            if net is None:
                output = self.create_net(prefix)
                net = output
            self.routed.connect(name, pin, net)
        return output

    def add_registers(self):
        """Create the new registers as scan flops, clocked from the leaf of a sibling register."""
        for inst in self.new_registers:
            master = self.revised.insts[inst][0]
            prefix = unit_prefix(inst)
            clock = self.revised.insts[inst][1]['CLK']
            siblings = [other for other, (_, pins) in self.revised.insts.items()
                        if other != inst and other not in self.new_registers and pins.get('CLK') == clock]
            if not siblings:
                raise SystemExit('eco patch: %s shares its clock with no register of the base' % inst)
            # A new bit of a register that the base holds goes beside that register's other bits,
            # so that its clock leaf is chosen where it is placed, not at the middle of the clock.
            word = register_word(inst)
            same_word = [other for other in siblings if register_word(other) == word]
            if same_word:
                siblings = same_word
            xs = [self.routed.places[other][0] for other in siblings]
            ys = [self.routed.places[other][1] for other in siblings]
            place = (sum(xs) // len(xs), sum(ys) // len(ys))
            self.create_inst(inst, SCAN_TWINS.get(master, master), place)
            output = inst.split('$')[0]
            self.created_nets.append(output)
            self.routed.connect(inst, 'Q', output)
            self.new_register_nets[(inst, 'Q')] = output
            self.siblings[inst] = siblings
            leaf = self.clock_leaf(self.routed.insts[siblings[0]][1]['CLK'], place)
            self.routed.connect(inst, 'CLK', leaf)
            log('%s added on the clock leaf %s with %d sinks' % (inst, leaf, len(self.routed.loads[leaf])))

    def clock_leaf(self, sibling_leaf, place):
        """The leaf of the same clock with the fewest sinks, the nearest among equals."""
        clock = self.routed_sim.value(sibling_leaf)
        leaves = [net for net in self.index[clock] if self.routed.loads.get(net)
                  and all(pin == 'CLK' for _, pin in self.routed.loads[net])]
        return min(leaves, key=lambda net: (len(self.routed.loads[net]) >= FANOUT_LIMIT,
                                            self.distance_to(net, place)))

    def connect_new_registers(self):
        for inst in self.new_registers:
            place = self.routed.places[inst]
            for pin, net in self.revised.insts[inst][1].items():
                if pin in ('CLK', 'Q'):
                    continue
                self.routed.connect(inst, pin, self.implement(net, place))

    def stitch_new_registers(self):
        """Put the new flops into the scan chain just ahead of a sibling register."""
        for inst in self.new_registers:
            stitched = [s for s in self.siblings[inst] if 'SCD' in self.routed.insts[s][1]]
            if not stitched:
                raise SystemExit('eco patch: no stitched sibling for %s' % inst)
            place = self.routed.places[inst]
            sibling = min(stitched, key=lambda s: abs(self.routed.places[s][0] - place[0]) +
                          abs(self.routed.places[s][1] - place[1]))
            scan_data = self.routed.disconnect(sibling, 'SCD')
            self.routed.connect(inst, 'SCD', scan_data)
            self.routed.connect(inst, 'SCE', self.routed.insts[sibling][1]['SCE'])
            self.routed.connect(sibling, 'SCD', self.new_register_nets[(inst, 'Q')])
            self.touched.add(scan_data)
            log('%s stitched ahead of %s' % (inst, sibling))

    def move_loads(self, old, new):
        moved = []
        for inst, pin in list(self.routed.loads[old]):
            if inst == '<port>':
                raise SystemExit('eco patch: would move the port %s' % pin)
            self.routed.disconnect(inst, pin)
            self.routed.connect(inst, pin, new)
            moved.append((inst, pin))
        return moved

    def mismatch(self, points):
        total = 0
        for point in points:
            routed = self.routed_net(point)
            if routed is None:
                continue
            total += popcount(self.routed_sim.value(routed) ^ self.revised_sim.value(self.revised_net(point)))
        return total

    def fanout_nets(self, net):
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.routed.loads.get(current, ()):
                if inst == '<port>' or self.routed.is_cut(inst):
                    continue
                master, pins = self.routed.insts[inst]
                for other_pin, other in pins.items():
                    if self.routed.direction(master, other_pin) == 'output':
                        pending.append(other)
        return seen

    def fanout_points(self, net, points_by_net):
        found = set()
        for current in self.fanout_nets(net):
            found.update(points_by_net.get(current, ()))
        return found

    def substitute(self):
        """Rewire the routed net that a changed revised net takes the place of.

        A candidate is a routed net equal to the changed net with the new registers at zero. Its loads
        move to a copy of the changed net, and the move is kept only if the endpoints behind it come
        closer to the revised netlist and none of them that matched stops matching.
        """
        zero_sim = Simulator(self.revised, self.vectors.zeroing([(inst, 'Q') for inst in self.new_registers]),
                             self.new_registers)
        changed = [net for net in self.revised.driver
                   if self.revised_sim.value(net) is not None and self.revised_sim.support.get(net)]
        depth = {}

        def level(net):
            if net not in depth:
                driver = self.revised.driver.get(net)
                if driver is None or driver[0] == '<port>' or self.revised.is_cut(driver[0]):
                    depth[net] = 0
                else:
                    master, pins = self.revised.insts[driver[0]]
                    depth[net] = 1 + max([level(n) for p, n in pins.items()
                                          if self.revised.direction(master, p) == 'input'] or [0])
            return depth[net]

        changed.sort(key=level)
        points_by_net = collections.defaultdict(list)
        for point in self.endpoints():
            net = self.routed_net(point)
            if net is not None:
                points_by_net[net].append(point)
        unit_nets = collections.defaultdict(list)
        for net, (inst, pin) in self.routed.driver.items():
            if inst != '<port>' and not self.routed.is_cut(inst) and self.routed.loads.get(net):
                unit_nets[unit_of(inst)].append(net)
        accepted = 0
        for net in changed:
            full = self.revised_sim.value(net)
            if full in self.index and informative(full):
                continue
            base = zero_sim.value(net)
            if not informative(base):
                continue
            candidates = self.index.get(base, [])
            if not candidates:
                unit = unit_of(self.revised.driver[net][0])
                near = sorted((popcount(self.routed_sim.value(c) ^ base), c) for c in unit_nets.get(unit, ()))
                candidates = [c for distance, c in near[:3] if distance <= WIDTH // 100]
            candidates = [c for c in candidates if c not in self.created_nets
                          and self.routed.driver.get(c, ('<port>',))[0] != '<port>'
                          and not self.routed.is_cut(self.routed.driver[c][0])
                          and self.routed.loads.get(c)]
            candidates = [c for c in candidates if not self.behind_buffer(c)]
            for old in candidates:
                if self.try_substitution(old, net, points_by_net):
                    accepted += 1
                    break
        log('%d internal nets rewired' % accepted)

    def behind_buffer(self, net):
        """Tell whether a net is a buffered copy, whose source is the better place to rewire."""
        inst, pin = self.routed.driver[net]
        return self.routed.function(inst, pin) == 'A'

    def try_substitution(self, old, net, points_by_net):
        points = self.fanout_points(old, points_by_net)
        if not points:
            return False
        before = {point: self.matches(point) for point in points}
        mismatch = self.mismatch(points)
        cells_before, nets_before = len(self.created_insts), len(self.created_nets)
        memo, count, units = dict(self.memo), self.count, self.units.copy()

        # Rewire the loads to a copy of the changed net and judge the endpoints behind them
        journal = self.routed.journal = []
        self.excluded = self.fanout_nets(old)
        new = self.implement(net, self.place_of(old))
        self.excluded = set()
        self.move_loads(old, new)
        self.routed.journal = None
        self.routed_sim.forget_fanout({n for _, _, n, _ in journal})
        after = {point: self.matches(point) for point in points}
        if self.mismatch(points) < mismatch and not any(before[p] and not after[p] for p in points):
            self.substitutions.append((old, new, len(points)))
            self.build_index()
            return True

        # Undo the move and the copy
        self.routed.undo(journal)
        self.routed_sim.forget_fanout({n for _, _, n, _ in journal})
        for inst in self.created_insts[cells_before:]:
            del self.routed.insts[inst]
            del self.routed.places[inst]
        dropped = set(self.created_nets[nets_before:])
        del self.created_insts[cells_before:]
        del self.created_nets[nets_before:]
        self.memo, self.count, self.units = memo, count, units
        for value in list(self.index):
            self.index[value] = [n for n in self.index[value] if n not in dropped]
        for name in dropped:
            self.routed.loads.pop(name, None)
            self.routed.driver.pop(name, None)
            self.routed_sim.values.pop(name, None)
        return False

    def rewire(self, point):
        """Drive an endpoint from a copy of its revised cone."""
        inst, pin = point
        new = self.implement(self.revised_net(point), self.routed.places.get(inst))
        old = self.routed.disconnect(inst, pin)
        self.routed.connect(inst, pin, new)
        self.touched.add(old)
        self.routed_sim.forget_fanout([old, new])
        self.rewired_points.append(point)

    def rewire_endpoints(self, points):
        mismatched = [p for p in points if p[0] not in self.new_registers and not self.matches(p)]
        for point in mismatched:
            self.rewire(point)
        log('%d endpoints driven from copied logic' % len(mismatched))

    def prove(self, points):
        """Prove the endpoints exactly, and copy the revised cone where a proof fails."""
        self.prover = Prover(self.routed, self.revised)
        self.memo = {}
        pending = sorted(points)
        for attempt in range(3):
            failing = [p for p in pending if not self.prover.equal(self.routed_net(p), self.revised_net(p))]
            log('%d endpoints proved, %d differ' % (len(pending) - len(failing), len(failing)))
            if not failing:
                return []
            for point in failing:
                self.rewire(point)
            pending = failing
        return failing

    def sweep(self):
        """Remove the cells that drive nothing any more, with the antenna diodes left on their nets."""
        pending = list(self.touched) + [old for old, _, _ in self.substitutions]
        removed_nets = []
        while pending:
            net = pending.pop()
            if net not in self.routed.driver:
                continue
            loads = [(inst, pin) for inst, pin in self.routed.loads.get(net, ())
                     if inst == '<port>' or self.routed.insts[inst][0] != 'sg13g2_antennanp']
            if loads:
                continue
            inst, pin = self.routed.driver[net]
            if inst == '<port>' or self.routed.is_cut(inst):
                continue
            master, pins = self.routed.insts[inst]
            if any(self.routed.direction(master, p) == 'output' and n != net for p, n in pins.items()):
                continue
            for diode, diode_pin in list(self.routed.loads.get(net, ())):
                self.routed.disconnect(diode, diode_pin)
                self.remove_inst(diode)
            for input_pin in list(pins):
                other = self.routed.disconnect(inst, input_pin)
                if other != net:
                    pending.append(other)
            self.remove_inst(inst)
            removed_nets.append(net)
        self.removed_nets = [n for n in removed_nets if n not in self.created_nets]
        self.created_nets = [n for n in self.created_nets if n not in removed_nets]

    def catalog(self):
        """Truth tables of the single-output cells of the library, for every order of their inputs."""
        tables = {}
        for master, cell in sorted(self.routed.cells.items()):
            if cell['sequential'] or not master.endswith('_1'):
                continue
            outputs = [p for p, (d, f) in cell['pins'].items() if d == 'output']
            inputs = sorted(p for p, (d, f) in cell['pins'].items() if d == 'input')
            if len(outputs) != 1 or not inputs or len(inputs) > 5 or cell['pins'][outputs[0]][1] in ('A', None):
                continue
            for order in itertools.permutations(inputs):
                key = (len(inputs), truth_table(cell['pins'][outputs[0]][1], order))
                tables.setdefault(key, (master, order, outputs[0]))
        return tables

    def gate_table(self, inst, inverted=None, complement=False):
        master, pins = self.routed.insts[inst]
        cell = self.routed.cells[master]
        output = next(p for p, (d, f) in cell['pins'].items() if d == 'output')
        inputs = sorted(p for p, (d, f) in cell['pins'].items() if d == 'input')
        table = truth_table(cell['pins'][output][1], inputs, inverted)
        if complement:
            table ^= (1 << (1 << len(inputs))) - 1
        return inputs, output, table

    def rebuild(self, inst, inputs, nets, output_net, tables, table):
        """Give a new cell the master that computes a truth table over the given input nets."""
        found = tables.get((len(inputs), table))
        if found is None:
            return False
        master, order, output = found
        for pin in list(self.routed.insts[inst][1]):
            self.routed.disconnect(inst, pin)
        self.routed.insts[inst] = (master, {})
        for pin, net in zip(order, nets):
            self.routed.connect(inst, pin, net)
        self.routed.connect(inst, output, output_net)
        return True

    def absorb_inverters(self):
        """Fold new inverters into the new gates around them."""
        tables = self.catalog()
        new = set(self.created_insts)
        folded = 0
        changed = True
        while changed:
            changed = False
            for inst in list(self.created_insts):
                if inst not in self.routed.insts or not self.routed.insts[inst][0].startswith('sg13g2_inv_'):
                    continue
                pins = self.routed.insts[inst][1]
                source, target = pins.get('A'), pins.get('Y')
                loads = list(self.routed.loads.get(target, ()))
                driver = self.routed.driver.get(source)
                if (driver and driver[0] in new and driver[0] != inst and not self.routed.is_cut(driver[0])
                        and len(self.routed.loads[source]) == 1):
                    gate = driver[0]
                    inputs, output, table = self.gate_table(gate, complement=True)
                    nets = [self.routed.insts[gate][1][p] for p in inputs]
                    self.routed.disconnect(inst, 'Y')
                    if self.rebuild(gate, inputs, nets, target, tables, table):
                        self.routed.disconnect(inst, 'A')
                        self.remove_inst(inst)
                        self.created_nets = [n for n in self.created_nets if n != source]
                        folded += 1
                        changed = True
                        continue
                    self.routed.connect(inst, 'Y', target)
                if not loads or any(load not in new or self.routed.is_cut(load) for load, _ in loads):
                    continue
                plans = []
                for load, pin in loads:
                    inputs, output, table = self.gate_table(load, inverted=pin)
                    if (len(inputs), table) not in tables:
                        break
                    plans.append((load, inputs, output, table))
                else:
                    for load, inputs, output, table in plans:
                        nets = [source if p_net == target else p_net
                                for p_net in (self.routed.insts[load][1][p] for p in inputs)]
                        self.rebuild(load, inputs, nets, self.routed.insts[load][1][output], tables, table)
                    self.routed.disconnect(inst, 'A')
                    self.routed.disconnect(inst, 'Y')
                    self.remove_inst(inst)
                    self.created_nets = [n for n in self.created_nets if n != target]
                    folded += 1
                    changed = True
        log('%d new inverters folded into new gates' % folded)

    def remove_inst(self, inst):
        if inst in self.created_insts:
            self.created_insts.remove(inst)
            self.units[unit_of(inst)] -= 1
        else:
            self.removed_insts.append(inst)
        del self.routed.insts[inst]


def truth_table(function, order, inverted=None):
    """Truth table of a Liberty function with its inputs in the given order, one input inverted."""
    names, compute = compile_function(function)
    rows = 1 << len(order)
    patterns = {}
    for bit, pin in enumerate(order):
        pattern = 0
        for row in range(rows):
            if row >> bit & 1:
                pattern |= 1 << row
        patterns[pin] = pattern ^ ((1 << rows) - 1) if pin == inverted else pattern
    return compute(*[patterns[name] for name in names]) & ((1 << rows) - 1)


def register_word(inst):
    """The register name of a flat flop instance, without its bit index and cell suffix."""
    return re.sub(r'\[\d+\]$', '', inst.split('$')[0])


def unit_prefix(inst):
    """The module path of a flat instance name, with its trailing dot."""
    path = inst.rsplit('.', 1)
    return path[0] + '.' if len(path) == 2 else ''


def unit_of(inst):
    return re.sub(r'\[\d+\]', '', inst.split('.')[0]) if '.' in inst else 'top level'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--routed', required=True, help='connectivity written by the layout stage')
    parser.add_argument('--revised', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--ignore-port', action='append', default=[], help='output ports left out (regex)')
    parser.add_argument('--out', required=True, help='Tcl list of the edits')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    revised = read_verilog(arguments.revised, cells)
    routed = read_dump(arguments.routed, cells)
    original = {inst: (master, dict(pins)) for inst, (master, pins) in routed.insts.items()}
    log('%d routed cells, %d revised cells' % (len(routed.insts), len(revised.insts)))

    # Compare the two netlists register by register
    # Spare flops of the base have no register in any RTL, and nothing in functional mode reads them.
    patch = Patch(routed, revised, Vectors(1), arguments.ignore_port)
    dropped = [inst for inst in routed.insts if routed.is_cut(inst) and inst not in revised.insts
               and routed.insts[inst][0] in SCAN_TWINS.values() and not inst.startswith('spare_')]
    if dropped:
        raise SystemExit('eco patch: %d registers of the layout are not in the revised netlist, such as %s'
                         % (len(dropped), dropped[0]))
    points = [p for p in patch.endpoints() if p[0] not in patch.new_registers]
    changed = [p for p in points if not patch.matches(p) or patch.revised_sim.support.get(patch.revised_net(p))]
    log('%d endpoints compared, %d changed, %d new registers' % (len(points), len(changed), len(patch.new_registers)))
    patch.build_index()

    # Add the registers, rewire the changed logic and copy what is left
    patch.add_registers()
    patch.substitute()
    patch.connect_new_registers()
    patch.rewire_endpoints(points)
    patch.stitch_new_registers()
    patch.sweep()
    patch.absorb_inverters()

    # Prove what the patch can have changed, with the solver
    every_point = collections.defaultdict(list)
    for point in patch.endpoints():
        every_point[patch.routed_net(point)].append(point)
    suspects = set(changed) | {(inst, pin) for inst in patch.new_registers for pin in ('D', 'RESET_B')}
    for old, new, count in patch.substitutions:
        suspects |= patch.fanout_points(new, every_point)
    unproved = patch.prove(suspects)
    patch.sweep()

    # Check every endpoint again with vectors of another seed
    check = Patch(routed, revised, Vectors(2), arguments.ignore_port)
    failures = [p for p in check.endpoints() if not check.matches(p)]
    log('%d endpoints differ from the revised netlist on a second set of vectors' % len(failures))
    failures += [p for p in unproved if p not in failures]

    # Write the edits
    with open(arguments.out, 'w') as out:
        out.write('# Edits from the functional patch\n')
        out.write('set eco_removed_cells {\n')
        for inst in patch.removed_insts:
            out.write('  {%s}\n' % routed.names.get(inst, database_name(inst)))
        out.write('}\n\nset eco_new_nets {\n')
        for net in patch.created_nets:
            out.write('  {%s}\n' % database_name(net))
        out.write('}\n\nset eco_new_cells {\n')
        for inst in patch.created_insts:
            x, y = routed.places[inst]
            out.write('  {{%s} %s %d %d}\n' % (database_name(inst), routed.insts[inst][0], x, y))
        out.write('}\n\nset eco_connections {\n')
        for inst, (master, pins) in sorted(routed.insts.items()):
            before = original.get(inst, (master, {}))[1]
            if inst not in original:
                name = database_name(inst)
            else:
                name = routed.names[inst]
            for pin, net in sorted(pins.items()):
                if before.get(pin) != net:
                    out.write('  {{%s} %s {%s}}\n' % (name, pin, routed.names.get(net, database_name(net))))
        out.write('}\n')

    with open(arguments.report, 'w') as report:
        report.write('Endpoints compared: %d\nEndpoints changed: %d\nNew registers: %s\n' %
                     (len(points), len(changed), ' '.join(patch.new_registers)))
        report.write('Internal nets rewired: %d\nCells added: %d\nCells removed: %d\n' %
                     (len(patch.substitutions), len(patch.created_insts), len(patch.removed_insts)))
        report.write('Endpoints differing after the patch: %d\n' % len(failures))
        report.write('\nCells added by unit\n')
        for unit, count in sorted(patch.units.items()):
            if count:
                report.write('  %-24s %d\n' % (unit, count))
        report.write('\nRewired nets (routed net, endpoints behind it)\n')
        for old, new, count in patch.substitutions:
            report.write('  %s -> %s %d\n' % (old, new, count))
        report.write('\nEndpoints driven from copied logic\n')
        for inst, pin in patch.rewired_points:
            report.write('  %s/%s\n' % (inst, pin))
        report.write('\nChanged endpoints\n')
        for inst, pin in changed:
            report.write('  %s/%s\n' % (inst, pin))
        for point in failures:
            report.write('differs: %s/%s\n' % point)
    log('%d cells added, %d removed, %d internal nets rewired' %
        (len(patch.created_insts), len(patch.removed_insts), len(patch.substitutions)))
    if failures:
        raise SystemExit('eco patch: FAIL, %d endpoints still differ' % len(failures))


if __name__ == '__main__':
    main()
