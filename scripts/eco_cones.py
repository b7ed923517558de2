#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed registers and their fan-in cones for a functional ECO
# ============================================================================

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SCAN_OUTPUTS = re.compile(r"^scan_out(\[|$)")
HELD_LOW = {"scan_en"}
INVERTER = "INVx1_ASAP7_75t_R"
REUSE_MINIMUM = 16
CONFLICTS = 200000


class EcoError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.state = None
        self.next_state = None
        self.positive = True

    @property
    def sequential(self):
        return self.next_state is not None

    @property
    def logic(self):
        return not self.sequential and bool(self.outputs) and all(self.outputs.values())


TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def compile_function(text):
    """Liberty function to Python source over the dictionary v and mask m."""
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            result = f"(m & ~{primary()})"
        elif kind == "op" and value == "(":
            result = either()
            if take() != ("op", ")"):
                raise EcoError(f"unbalanced function: {text}")
        elif kind == "name":
            result = f"v[{value!r}]"
        elif kind == "const":
            result = "m" if value == "1" else "0"
        else:
            raise EcoError(f"cannot read function: {text}")
        while peek() == ("op", "'"):
            take()
            result = f"(m & ~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                pass
            else:
                return result
            result = f"({result} & {exclusive()})"

    def either():
        result = both()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            result = f"({result} | {both()})"
        return result

    source = either()
    if position != len(tokens):
        raise EcoError(f"trailing text in function: {text}")
    return source


CELL_HEAD = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
PIN_HEAD = re.compile(r"(?<![A-Za-z0-9_])(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
FF_HEAD = re.compile(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
NEXT_STATE = re.compile(r"\bnext_state\s*:\s*\"([^\"]*)\"")
BUS_TYPE = re.compile(r"\bbus_type\s*:\s*\"?(\w+)\"?\s*;")
TYPE_GROUP = re.compile(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}")
BIT_WIDTH = re.compile(r"\bbit_width\s*:\s*(\d+)")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        widths = {name: int(BIT_WIDTH.search(body).group(1))
                  for name, body in TYPE_GROUP.findall(text) if BIT_WIDTH.search(body)}
        heads = list(CELL_HEAD.finditer(text))
        for index, head in enumerate(heads):
            name = head.group(1)
            if name not in wanted or name in cells:
                continue
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            cells[name] = parse_cell(name, text[head.end():end], widths)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise EcoError(f"no Liberty view for {', '.join(missing[:5])}")
    return cells


def parse_cell(name, body, widths):
    cell = Cell(name)
    ff = FF_HEAD.search(body)
    pin_part = body[:ff.start()] if ff else body
    heads = list(PIN_HEAD.finditer(pin_part))
    for index, head in enumerate(heads):
        kind, pin = head.groups()
        end = heads[index + 1].start() if index + 1 < len(heads) else len(pin_part)
        chunk = pin_part[head.end():end]
        direction = DIRECTION.search(chunk)
        if not direction:
            continue
        width = None
        if kind == "bus":
            bus_type = BUS_TYPE.search(chunk)
            if not bus_type or bus_type.group(1) not in widths:
                raise EcoError(f"{name}: bus {pin} has no width")
            width = widths[bus_type.group(1)]
            cell.buses[pin] = width
        bits = [pin] if width is None else [f"{pin}[{bit}]" for bit in range(width)]
        if direction.group(1) == "input":
            cell.inputs.extend(bits)
        elif direction.group(1) == "output":
            function = FUNCTION.search(chunk)
            for bit in bits:
                cell.outputs[bit] = compile_function(function.group(1)) if function else None
    if ff:
        cell.state = (ff.group(1), ff.group(2))
        next_state = NEXT_STATE.search(body[ff.end():])
        if not next_state:
            raise EcoError(f"{name}: flop without next_state")
        cell.next_state = compile_function(next_state.group(1))
        data = {pin: 0 for pin in cell.inputs}
        low = eval(cell.next_state, {}, {"v": data, "m": 1})
        data["D"] = 1
        high = eval(cell.next_state, {}, {"v": data, "m": 1})
        if (low, high) not in ((0, 1), (1, 0)):
            raise EcoError(f"{name}: next state does not follow D")
        cell.positive = high == 1
    return cell


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.widths = {}
        self.aliases = {}
        self.parse(Path(path).read_text())

    def parse(self, text):
        tokens = []
        for escaped, name, sized, number, comment, symbol in VERILOG_TOKEN.findall(text):
            if comment:
                continue
            tokens.append(escaped or name or sized or number or symbol)
        position = 0
        declared = {}

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise EcoError(f"{self.path}: expected {value!r}, found {tokens[position]!r}")
            position += 1

        def range_of():
            nonlocal position
            if tokens[position] != "[":
                return None
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            position += 5
            return msb, lsb

        def bits_of(name):
            if name in declared and declared[name] is not None:
                msb, lsb = declared[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    bits.extend(expression())
                    if tokens[position] == ",":
                        position += 1
                position += 1
                return bits
            if "'" in token:
                position += 1
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                first = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    second = int(tokens[position + 3])
                    position += 5
                    step = -1 if first >= second else 1
                    return [f"{token}[{bit}]" for bit in range(first, second + step, step)]
                position += 3
                return [f"{token}[{first}]"]
            return bits_of(token)

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                self.module = tokens[position + 1]
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                bounds = range_of()
                while True:
                    name = tokens[position]
                    position += 1
                    declared[name] = bounds
                    if bounds:
                        self.widths[name] = bounds
                    if token == "input":
                        self.inputs.extend(bits_of(name))
                    elif token == "output":
                        self.outputs.extend(bits_of(name))
                    elif token == "inout":
                        raise EcoError(f"{self.path}: inout port {name}")
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif token == "endmodule":
                position += 1
            else:
                cell, name = token, tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    bits = expression() if tokens[position] != ")" else []
                    expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                if name in self.instances:
                    raise EcoError(f"{self.path}: instance {name} twice")
                self.instances[name] = Instance(cell, name, pins)
        if self.module is None:
            raise EcoError(f"{self.path}: no module")

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def bind(self, cells):
        """Drivers and loads of every net, from the Liberty pin directions."""
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for instance in self.instances.values():
            cell = cells[instance.cell]
            for pin, net in instance.pins.items():
                net = self.net(net)
                instance.pins[pin] = net
                if pin in cell.outputs:
                    if net in self.driver:
                        raise EcoError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                elif pin in cell.inputs:
                    self.loads.setdefault(net, []).append((instance.name, pin))
                else:
                    raise EcoError(f"{self.path}: {instance.cell} has no pin {pin}")
        for port in self.outputs:
            self.loads.setdefault(self.net(port), []).append(("port", port))

    def registers(self):
        return {name: instance for name, instance in self.instances.items()
                if self.cells[instance.cell].sequential}

    def macros(self):
        return {name: instance for name, instance in self.instances.items()
                if self.cells[instance.cell].outputs and not self.cells[instance.cell].logic
                and not self.cells[instance.cell].sequential}


# ----------------------------------------------------------------------------
# Bit-parallel simulation
# ----------------------------------------------------------------------------

class Stimulus:
    """Leaf words from a hash of the leaf's name. The vectors come in eight
    equal blocks in which a leaf is 1 with chance 1/2, 1/4, 3/4, 1/16,
    15/16, 1/64, 63/64 and 1/2, so that wide AND and OR terms switch too.
    Comparators on whole words (a count of zero, a pointer equal to another)
    only switch in the strongly biased blocks."""

    ONES = (1, -2, 2, -4, 4, -6, 6, 1)

    def __init__(self, vectors, seed):
        if vectors % len(self.ONES):
            raise EcoError(f"vectors must be a multiple of {len(self.ONES)}")
        self.vectors = vectors
        self.block = vectors // len(self.ONES)
        self.seed = seed
        self.mask = (1 << vectors) - 1
        self.zero = 0

    def word(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        generator = random.Random(int.from_bytes(digest[:8], "little"))
        word = 0
        for index, depth in enumerate(self.ONES):
            block = generator.getrandbits(self.block)
            for _ in range(abs(depth) - 1):
                if depth < 0:
                    block &= generator.getrandbits(self.block)
                else:
                    block |= generator.getrandbits(self.block)
            word |= block << (index * self.block)
        return word


def simulate(netlist, stimulus):
    """Signature of every net, and the next-state word of every register."""
    cells = netlist.cells
    mask = stimulus.mask
    value = {}
    for port in netlist.inputs:
        value[port] = stimulus.zero if port in HELD_LOW else stimulus.word(f"port:{port}")
    value["1'b0"] = stimulus.zero
    value["1'b1"] = mask
    for name, instance in netlist.instances.items():
        cell = cells[instance.cell]
        if cell.sequential:
            state = stimulus.word(f"reg:{name}")
            state_value = {cell.state[0]: state if cell.positive else mask & ~state}
            state_value[cell.state[1]] = mask & ~state_value[cell.state[0]]
            for pin, function in cell.outputs.items():
                if pin in instance.pins:
                    value[instance.pins[pin]] = eval(function, {}, {"v": state_value, "m": mask})
        elif not cell.logic:
            for pin in cell.outputs:
                if pin in instance.pins:
                    value[instance.pins[pin]] = stimulus.word(f"macro:{name}/{pin}")

    compiled = {}
    undriven = set()

    def evaluate(net):
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in value:
                continue
            source = netlist.driver.get(current)
            if source is None:
                undriven.add(current)
                value[current] = stimulus.zero
                continue
            instance = netlist.instances[source[0]]
            cell = cells[instance.cell]
            if not expanded:
                if current in open_nets:
                    raise EcoError(f"{netlist.path}: combinational loop through {current}")
                open_nets.add(current)
                stack.append((current, True))
                for pin in cell.inputs:
                    if pin in instance.pins and instance.pins[pin] not in value:
                        if instance.pins[pin] in open_nets:
                            raise EcoError(f"{netlist.path}: combinational loop through {instance.pins[pin]}")
                        stack.append((instance.pins[pin], False))
                continue
            open_nets.discard(current)
            inputs = {pin: value[instance.pins[pin]] if pin in instance.pins else 0 for pin in cell.inputs}
            for pin, function in cell.outputs.items():
                if pin in instance.pins:
                    key = (instance.cell, pin)
                    if key not in compiled:
                        compiled[key] = compile(function, key[0], "eval")
                    value[instance.pins[pin]] = eval(compiled[key], {}, {"v": inputs, "m": mask})

    for net in list(netlist.driver) + list(netlist.loads):
        evaluate(net)

    next_state = {}
    for name, instance in netlist.registers().items():
        cell = cells[instance.cell]
        inputs = {pin: value[instance.pins[pin]] if pin in instance.pins else 0 for pin in cell.inputs}
        word = eval(cell.next_state, {}, {"v": inputs, "m": mask})
        next_state[name] = word if cell.positive else mask & ~word
    return value, next_state, undriven


def sinks(netlist, value, next_state):
    """Every point that the comparison judges, with its word."""
    points = {}
    for name, word in next_state.items():
        points[("register", name)] = word
    for port in netlist.outputs:
        if not SCAN_OUTPUTS.match(port):
            points[("output", port)] = value.get(netlist.net(port), 0)
    for name, instance in netlist.macros().items():
        cell = netlist.cells[instance.cell]
        for pin in cell.inputs:
            if pin in instance.pins:
                points[("macro", f"{name}/{pin}")] = value[instance.pins[pin]]
    return points



# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

class Aig:
    """And-inverter graph of both netlists over shared leaves. Literals are
    2 * node + inversion; node 0 is the constant 0."""

    def __init__(self):
        self.inputs = {}
        self.nodes = {}
        self.table = {}
        self.count = 1

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = self.count
            self.count += 1
        return 2 * self.inputs[key]

    def conjunction(self, first, second):
        if first == 0 or second == 0 or first == second ^ 1:
            return 0
        if first == 1 or first == second:
            return second
        if second == 1:
            return first
        key = (min(first, second), max(first, second))
        if key not in self.table:
            self.nodes[self.count] = key
            self.table[key] = 2 * self.count
            self.count += 1
        return self.table[key]

    def write(self, path, outputs):
        """Binary AIGER of the cones of the outputs."""
        used = set()
        stack = [literal >> 1 for literal in outputs]
        while stack:
            node = stack.pop()
            if node == 0 or node in used:
                continue
            used.add(node)
            if node in self.nodes:
                stack.extend(literal >> 1 for literal in self.nodes[node])
        inputs = sorted(node for node in used if node not in self.nodes)
        ands = sorted(node for node in used if node in self.nodes)
        number = {0: 0}
        for index, node in enumerate(inputs + ands):
            number[node] = index + 1
        renumber = lambda literal: 2 * number[literal >> 1] + (literal & 1)
        with open(path, "wb") as target:
            target.write(f"aig {len(inputs) + len(ands)} {len(inputs)} 0 {len(outputs)} {len(ands)}\n".encode())
            for literal in outputs:
                target.write(f"{renumber(literal)}\n".encode())
            for node in ands:
                left = 2 * number[node]
                first, second = sorted((renumber(literal) for literal in self.nodes[node]), reverse=True)
                target.write(varint(left - first) + varint(first - second))


def varint(number):
    out = bytearray()
    while number & ~0x7F:
        out.append((number & 0x7F) | 0x80)
        number >>= 7
    out.append(number)
    return bytes(out)


class Literal:
    __slots__ = ("aig", "value")

    def __init__(self, aig, value):
        self.aig = aig
        self.value = value

    def __and__(self, other):
        return Literal(self.aig, self.aig.conjunction(self.value, literal_of(other)))

    __rand__ = __and__

    def __invert__(self):
        return Literal(self.aig, self.value ^ 1)

    def __or__(self, other):
        return ~(~self & Literal(self.aig, literal_of(other) ^ 1))

    __ror__ = __or__

    def __xor__(self, other):
        other = Literal(self.aig, literal_of(other))
        return (self & ~other) | (~self & other)

    __rxor__ = __xor__


class Symbols:
    """Stand-in for the stimulus that gives each leaf an input of the graph."""

    def __init__(self, aig):
        self.aig = aig
        self.mask = Literal(aig, 1)
        self.zero = Literal(aig, 0)

    def word(self, key):
        return Literal(self.aig, self.aig.input(key))


def literal_of(item):
    if isinstance(item, Literal):
        return item.value
    return 1 if item & 1 else 0


def prove(aig, pairs, abc, work):
    """Each pair (first, second, inverted) is proved equal (True), shown to
    differ (False), or left undecided (None) by ABC's SAT sweep."""
    results = [None] * len(pairs)
    outputs = []
    asked = []
    for index, (first, second, inverted) in enumerate(pairs):
        a, b = literal_of(first), literal_of(second) ^ (1 if inverted else 0)
        if a == b:
            results[index] = True
            continue
        if a == b ^ 1:
            results[index] = False
            continue
        difference = Literal(aig, a) ^ Literal(aig, b)
        outputs.append(difference.value)
        asked.append(index)
    if not outputs:
        return results
    path = Path(work) / "miter.aig"
    aig.write(path, outputs)
    cases = Path(work) / "cases.txt"
    cases.unlink(missing_ok=True)
    command = f"&r {path}; &sat -a -v -C {CONFLICTS}; &put; write_cex {cases}"
    run = subprocess.run([abc, "-c", command], capture_output=True, text=True)
    undecided = re.search(r"Undef calls\s+(\d+)", run.stdout)
    if run.returncode != 0 or undecided is None:
        raise EcoError(f"ABC did not run: {run.stdout[-400:]} {run.stderr[-400:]}")
    differing = set()
    if cases.exists():
        differing = {int(number) for number in re.findall(r"CEX for output (\d+)", cases.read_text())}
    for position, index in enumerate(asked):
        results[index] = False if position in differing else True
    if int(undecided.group(1)):
        # Undecided outputs have neither a counterexample nor a proof
        raise EcoError(f"{undecided.group(1)} of {len(outputs)} points undecided after {CONFLICTS} conflicts")
    return results

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(base, new, stimulus, abc, work):
    """Points whose words differ have changed: the vector is the witness.
    Points whose words agree are proved equal on the graph of both
    netlists, and any that the proof cannot settle fails the run."""
    base_value, base_next, base_undriven = simulate(base, stimulus)
    new_value, new_next, new_undriven = simulate(new, stimulus)
    base_points = sinks(base, base_value, base_next)
    new_points = sinks(new, new_value, new_next)
    changes = {"changed": [], "added": [], "removed": []}
    same = []
    for key in sorted(set(base_points) | set(new_points)):
        if key not in base_points:
            changes["added"].append(key)
        elif key not in new_points:
            changes["removed"].append(key)
        elif base_points[key] != new_points[key]:
            changes["changed"].append(key)
        else:
            same.append(key)

    aig = Aig()
    symbols = Symbols(aig)
    base_literals, base_next_literals, _ = simulate(base, symbols)
    new_literals, new_next_literals, _ = simulate(new, symbols)
    base_symbolic = sinks(base, base_literals, base_next_literals)
    new_symbolic = sinks(new, new_literals, new_next_literals)
    results = prove(aig, [(base_symbolic[key], new_symbolic[key], False) for key in same], abc, work)
    missed = [key for key, equal in zip(same, results) if not equal]
    changes["changed"] = sorted(changes["changed"] + missed)
    print(f"points: {len(same) - len(missed)} proved equal, {len(changes['changed'])} differ "
          f"({len(missed)} of them missed by simulation)")
    graphs = (aig, base_literals, new_literals)
    return changes, base_value, new_value, base_undriven, new_undriven, graphs


# ----------------------------------------------------------------------------
# Cone extraction
# ----------------------------------------------------------------------------

def read_placement(def_path):
    places = {}
    if def_path is None:
        return places
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    places[name] = (int(match.group(3)), int(match.group(4)))
    return places


def logic_depth(netlist):
    """Gates between each net and the leaves, buffers and inverters not
    counted."""
    depth = {}
    for net in netlist.driver:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None or source[0] == "port":
                depth[current] = 0
                stack.pop()
                continue
            instance = netlist.instances[source[0]]
            cell = netlist.cells[instance.cell]
            if not cell.logic:
                depth[current] = 0
                stack.pop()
                continue
            inputs = [instance.pins[pin] for pin in cell.inputs if pin in instance.pins]
            pending = [item for item in inputs if item not in depth]
            if pending:
                stack.extend(pending)
                continue
            step = 0 if len(inputs) == 1 else 1
            depth[current] = step + max((depth[item] for item in inputs), default=0)
            stack.pop()
    return depth


class Patch:
    def __init__(self, base, new, base_value, new_value, stimulus, prefix):
        self.base = base
        self.new = new
        self.new_value = new_value
        self.mask = stimulus.mask
        self.prefix = prefix
        self.cells = []
        self.nets = []
        self.connections = []
        self.reconnections = []
        self.flops = []
        self.resolved = {}
        self.copied = {}
        self.inverted = {}
        self.anchors = {}
        self.reused = set()
        self.refuted = set()
        self.offers = set()
        self.index_base(base_value)

    def reset(self):
        self.cells, self.nets, self.connections, self.reconnections, self.flops = [], [], [], [], []
        self.resolved, self.copied, self.inverted, self.anchors = {}, {}, {}, {}
        self.reused, self.offers = set(), set()

    def index_base(self, base_value):
        """Base nets by word, nearest the leaves first. A net is offered only
        if its word has at least REUSE_MINIMUM zeros and ones, and every
        offer is proved before the patch keeps it."""
        base = self.base
        port_nets = {base.net(port) for port in base.inputs + base.outputs}
        clock_nets = set()
        for instance in base.registers().values():
            if "CLK" in instance.pins:
                clock_nets.add(instance.pins["CLK"])
        depth = logic_depth(base)
        self.by_word = {}
        ranked = []
        for net, word in base_value.items():
            if net.startswith("1'b") or net in clock_nets or net not in base.driver:
                continue
            ones = bin(word).count("1")
            if min(ones, self.mask.bit_length() - ones) < REUSE_MINIMUM:
                continue
            source = base.driver[net]
            buffered = source[0] != "port" and base.instances[source[0]].cell.startswith("BUF")
            ranked.append(((net in port_nets, depth.get(net, 0), buffered, net), net, word))
        for _, net, word in sorted(ranked):
            self.by_word.setdefault(word, []).append(net)

    def offer(self, net, word):
        """First base net of this word that is not refuted for the net."""
        for base_net in self.by_word.get(word, []):
            if (net, base_net) not in self.refuted:
                self.offers.add((net, base_net, word != self.new_value[net]))
                return base_net
        return None

    def fresh(self, kind):
        name = f"{self.prefix}_{kind}_{len(self.cells) + len(self.nets)}"
        return name

    def add_net(self):
        name = self.fresh("net")
        self.nets.append(name)
        return name

    def driver_anchor(self, net):
        source = self.base.driver.get(net)
        return {source[0]} if source and source[0] != "port" else set()

    def resolve(self, net):
        """Database net that carries the new netlist's net, copying cells
        where no base net carries it."""
        if net in self.resolved:
            return self.resolved[net]
        word = self.new_value[net]
        source = self.new.driver.get(net)
        if source is None:
            raise EcoError(f"new netlist: net {net} has no driver")
        if source[0] != "port" and source[0] in self.flop_names:
            target = self.flop_output(source[0], source[1])
            self.resolved[net] = target
            self.anchors[net] = set()
            return target
        target = self.offer(net, word)
        if target is not None:
            self.reused.add(target)
            self.resolved[net] = target
            self.anchors[net] = self.driver_anchor(target)
            return target
        base_net = self.offer(net, self.mask & ~word)
        if base_net is not None:
            self.reused.add(base_net)
            if base_net not in self.inverted:
                name = self.fresh("cell")
                output = self.add_net()
                self.cells.append((name, INVERTER))
                self.connections.append((name, "A", base_net))
                self.connections.append((name, "Y", output))
                self.inverted[base_net] = output
            self.resolved[net] = self.inverted[base_net]
            self.anchors[net] = self.driver_anchor(base_net)
            return self.inverted[base_net]
        if source[0] == "port":
            target = self.port_net(source[1])
            self.resolved[net] = target
            self.anchors[net] = set()
            return target
        instance = self.new.instances[source[0]]
        cell = self.new.cells[instance.cell]
        if not cell.logic:
            raise EcoError(f"net {net} is driven by {instance.cell} {source[0]}, which no base net matches")
        return self.copy(instance)[net]

    def port_net(self, port):
        if port not in self.base.inputs:
            raise EcoError(f"input port {port} is not in the base")
        return self.base.net(port)

    def copy(self, instance):
        if instance.name in self.copied:
            return self.copied[instance.name]
        cell = self.new.cells[instance.cell]
        name = self.fresh("cell")
        self.cells.append((name, instance.cell))
        outputs = {}
        for pin in cell.outputs:
            if pin in instance.pins:
                net = instance.pins[pin]
                outputs[net] = self.add_net()
                self.resolved[net] = outputs[net]
                self.connections.append((name, pin, outputs[net]))
        self.copied[instance.name] = outputs
        anchors = set()
        for pin in cell.inputs:
            if pin in instance.pins:
                source = self.resolve(instance.pins[pin])
                self.connections.append((name, pin, source))
                anchors |= self.anchors.get(instance.pins[pin], set())
        for net in outputs:
            self.anchors[net] = anchors
        return outputs

    def flop_output(self, name, pin):
        key = (name, pin)
        if key not in self.flop_nets:
            self.flop_nets[key] = self.add_net()
        return self.flop_nets[key]

    def build(self, changes):
        self.flop_names = {key[1] for key in changes["added"] if key[0] == "register"}
        self.flop_nets = {}
        for name in sorted(self.flop_names):
            instance = self.new.instances[name]
            cell = self.new.cells[instance.cell]
            for pin in cell.outputs:
                if pin in instance.pins:
                    self.resolved.setdefault(instance.pins[pin], self.flop_output(name, pin))
        for kind, name in changes["changed"]:
            if kind == "register":
                instance = self.new.instances[name]
                self.reconnections.append((name, "D", self.resolve(instance.pins["D"])))
            elif kind == "output":
                self.reconnections.append(("port", name, self.resolve(self.new.net(name))))
            else:
                instance_name, pin = name.rsplit("/", 1)
                new_instance = self.new.instances[instance_name]
                self.reconnections.append((instance_name, pin, self.resolve(new_instance.pins[pin])))
        for name in sorted(self.flop_names):
            instance = self.new.instances[name]
            d_net = self.resolve(instance.pins["D"])
            anchors = set(self.anchors.get(instance.pins["D"], set()))
            outputs = {pin: self.flop_nets[(name, pin)] for pin in self.new.cells[instance.cell].outputs
                       if (name, pin) in self.flop_nets}
            self.flops.append((name, instance.cell, d_net, outputs, anchors))
        for kind, name in changes["added"]:
            if kind != "register":
                raise EcoError(f"added {kind} {name}: the patch adds registers only")

    def clock_leaves(self, places):
        """Clock net of the base flop nearest the centre of each added flop's
        base neighbours."""
        registers = [(places[name], instance.pins["CLK"]) for name, instance in self.base.registers().items()
                     if name in places and "CLK" in instance.pins]
        if not registers:
            raise EcoError("no placed base register: give --base-def")
        centre = (sum(place[0] for place, _ in registers) / len(registers),
                  sum(place[1] for place, _ in registers) / len(registers))
        leaves = {}
        for name, _, _, _, anchors in self.flops:
            points = [places[anchor] for anchor in anchors if anchor in places]
            if points:
                target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            else:
                target = centre
            _, net = min(registers, key=lambda item: (item[0][0] - target[0]) ** 2 + (item[0][1] - target[1]) ** 2)
            leaves[name] = net
        return leaves


def dead_cells(base, patch, changes):
    """Base cells that drive nothing once the patch is in: the cells left
    outside the fan-in of every sink that stays."""
    removed = {key[1] for key in changes["removed"] if key[0] == "register"}
    moved_pins = {(instance, pin) for instance, pin, _ in patch.reconnections}
    live = set()
    stack = []
    for name, instance in base.instances.items():
        cell = base.cells[instance.cell]
        if name in removed:
            continue
        if cell.sequential or not cell.logic:
            for pin in cell.inputs:
                if pin in instance.pins and (name, pin) not in moved_pins:
                    stack.append(instance.pins[pin])
    for port in base.outputs:
        if ("port", port) not in moved_pins:
            stack.append(base.net(port))
    stack.extend(net for _, _, net in patch.connections if net in base.driver)
    stack.extend(net for _, _, net in patch.reconnections if net in base.driver)
    stack.extend(flop[2] for flop in patch.flops if flop[2] in base.driver)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = base.driver.get(net)
        if source is None or source[0] == "port":
            continue
        live.add(source[0])
        instance = base.instances[source[0]]
        cell = base.cells[instance.cell]
        if cell.logic:
            stack.extend(instance.pins[pin] for pin in cell.inputs if pin in instance.pins)
    return sorted(name for name, instance in base.instances.items()
                  if base.cells[instance.cell].logic and name not in live)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def tcl_word(text):
    if any(character in text for character in "{}\\"):
        raise EcoError(f"name {text!r} cannot be braced")
    return "{" + text + "}"


def write_edits(path, patch, leaves, changes, removed):
    lines = [
        "# Database edits of the functional patch, written by scripts/eco_cones.py",
        "",
        "set eco_block [ord::get_db_block]",
        "",
        "proc eco_inst {name} {",
        "    set inst [$::eco_block findInst $name]",
        "    if {$inst eq \"NULL\"} { error \"patch: no instance $name\" }",
        "    return $inst",
        "}",
        "",
        "proc eco_net {name} {",
        "    set net [$::eco_block findNet $name]",
        "    if {$net eq \"NULL\"} { error \"patch: no net $name\" }",
        "    return $net",
        "}",
        "",
        "# New names carry the escaped brackets of the base's, as read from its",
        "# netlist, so that the DEF, the netlist and the extraction agree on them",
        "proc eco_name {name} {",
        "    string map {[ \\\\[ ] \\\\]} $name",
        "}",
        "",
        "proc eco_cell {name master} {",
        "    set name [eco_name $name]",
        "    set found [[ord::get_db] findMaster $master]",
        "    if {$found eq \"NULL\"} { error \"patch: no master $master\" }",
        "    if {[$::eco_block findInst $name] ne \"NULL\"} { error \"patch: instance $name exists\" }",
        "    odb::dbInst_create $::eco_block $found $name",
        "}",
        "",
        "proc eco_new_net {name} {",
        "    set name [eco_name $name]",
        "    if {[$::eco_block findNet $name] ne \"NULL\"} { error \"patch: net $name exists\" }",
        "    odb::dbNet_create $::eco_block $name",
        "}",
        "",
        "proc eco_connect {inst pin net} {",
        "    set iterm [[eco_inst $inst] findITerm $pin]",
        "    if {$iterm eq \"NULL\"} { error \"patch: $inst has no pin $pin\" }",
        "    if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }",
        "    $iterm connect [eco_net $net]",
        "}",
        "",
        "proc eco_connect_port {port net} {",
        "    set bterm [$::eco_block findBTerm $port]",
        "    if {$bterm eq \"NULL\"} { error \"patch: no port $port\" }",
        "    $bterm disconnect",
        "    $bterm connect [eco_net $net]",
        "}",
        "",
        "# ---------------------------------------------------------------------------",
        "# Nets",
        "# ---------------------------------------------------------------------------",
        "",
    ]
    lines += [f"eco_new_net {tcl_word(net)}" for net in patch.nets]
    lines += ["", "# " + "-" * 75, "# Cells", "# " + "-" * 75, ""]
    lines += [f"eco_cell {tcl_word(name)} {master}" for name, master in patch.cells]
    lines += [f"eco_cell {tcl_word(name)} {master}" for name, master, _, _, _ in patch.flops]
    lines += ["", "# " + "-" * 75, "# Connections", "# " + "-" * 75, ""]
    lines += [f"eco_connect {tcl_word(inst)} {pin} {tcl_word(net)}" for inst, pin, net in patch.connections]
    lines += ["", "# Added flops, clocked from the nearest leaf of the tree"]
    for name, master, d_net, outputs, _ in patch.flops:
        lines.append(f"eco_connect {tcl_word(name)} D {tcl_word(d_net)}")
        for pin, net in sorted(outputs.items()):
            lines.append(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net)}")
        lines.append(f"eco_connect {tcl_word(name)} CLK {tcl_word(leaves[name])}")
    lines += ["", "# New next state of changed registers, outputs and macro pins"]
    for inst, pin, net in patch.reconnections:
        if inst == "port":
            lines.append(f"eco_connect_port {tcl_word(pin)} {tcl_word(net)}")
        else:
            lines.append(f"eco_connect {tcl_word(inst)} {pin} {tcl_word(net)}")
    lines += ["", "set eco_removed_flops {" + " ".join(tcl_word(name) for name in removed) + "}", ""]
    Path(path).write_text("\n".join(lines))


def write_list(path, names):
    Path(path).write_text("".join(f"{name}\n" for name in names))


def report(changes, label):
    counts = {kind: {} for kind in changes}
    for kind, keys in changes.items():
        for key in keys:
            counts[kind][key[0]] = counts[kind].get(key[0], 0) + 1
    for kind in ("changed", "added", "removed"):
        detail = ", ".join(f"{count} {what}" for what, count in sorted(counts[kind].items())) or "none"
        print(f"{label} {kind}: {detail}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="synthesis netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base-def", help="DEF of the base layout, for the clock leaves of added flops")
    parser.add_argument("--out", help="folder of the edits and lists")
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="patch")
    parser.add_argument("--abc", default="yosys-abc", help="ABC binary for the proofs")
    parser.add_argument("--expect-same", action="store_true",
                        help="compare only, and fail on any difference")
    args = parser.parse_args()

    base = Netlist(args.base)
    new = Netlist(args.new)
    # Fill and tap cells have no pins and no Liberty view
    for netlist in (base, new):
        netlist.instances = {name: instance for name, instance in netlist.instances.items() if instance.pins}
    wanted = {instance.cell for netlist in (base, new) for instance in netlist.instances.values()}
    cells = read_liberty(args.liberty, wanted)
    base.bind(cells)
    new.bind(cells)
    stimulus = Stimulus(args.vectors, args.seed)

    if args.out:
        Path(args.out).mkdir(parents=True, exist_ok=True)
        run(args, base, new, stimulus, Path(args.out))
    else:
        with tempfile.TemporaryDirectory(prefix="eco_cones_") as work:
            run(args, base, new, stimulus, Path(work))


def run(args, base, new, stimulus, work):
    changes, base_value, new_value, base_undriven, new_undriven, graphs = compare(base, new, stimulus, args.abc, work)
    for label, undriven in (("base", base_undriven), ("new", new_undriven)):
        if undriven:
            print(f"{label}: {len(undriven)} undriven nets read as 0, such as {sorted(undriven)[0]}")
    print(f"compared {args.base} with {args.new} over {args.vectors} vectors")
    report(changes, "points")
    for kind in ("changed", "added", "removed"):
        for what, name in changes[kind]:
            print(f"  {kind:8s} {what:9s} {name}")

    if args.expect_same:
        if any(changes.values()):
            print("FAIL  the netlists differ")
            sys.exit(1)
        print("PASS  no point differs")
        return

    if not args.out:
        raise EcoError("--out is needed for a patch")
    out = work
    aig, base_literals, new_literals = graphs
    patch = Patch(base, new, base_value, new_value, stimulus, args.prefix)
    proved = set()
    for round_number in range(1, 21):
        patch.reset()
        patch.build(changes)
        asked = sorted(patch.offers - proved)
        if not asked:
            break
        results = prove(aig, [(new_literals[net], base_literals[base_net], inverted)
                              for net, base_net, inverted in asked], args.abc, work)
        refuted = [(net, base_net) for (net, base_net, _), equal in zip(asked, results) if not equal]
        proved |= {offer for offer, equal in zip(asked, results) if equal}
        patch.refuted |= set(refuted)
        print(f"round {round_number}: {len(asked)} base nets offered, {len(refuted)} refuted")
    else:
        raise EcoError("offers of base nets did not settle in 20 rounds")
    leaves = patch.clock_leaves(read_placement(args.base_def))
    removed = sorted(key[1] for key in changes["removed"] if key[0] == "register")
    for kind, key in changes["removed"]:
        if kind != "register":
            raise EcoError(f"removed {kind} {key}: the patch removes registers only")
    dead = dead_cells(base, patch, changes)

    write_edits(out / "eco_edits.tcl", patch, leaves, changes, removed)
    write_list(out / "added_cells.txt", [name for name, _ in patch.cells])
    write_list(out / "added_flops.txt", [flop[0] for flop in patch.flops])
    write_list(out / "removed_flops.txt", removed)
    write_list(out / "dead_cells.txt", dead)
    write_list(out / "changes.txt", [f"{kind} {what} {name}" for kind in changes for what, name in changes[kind]])
    print(f"patch: {len(patch.cells)} cells copied or inverted, {len(patch.flops)} flops added, "
          f"{len(removed)} flops removed, {len(patch.reused)} base nets reused, "
          f"{len(patch.reconnections)} pins moved, {len(dead)} base cells dead")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        sys.exit(f"eco_cones: {error}")
