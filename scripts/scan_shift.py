#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain tracing and shift simulation of one level
# ============================================================================

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

WALK_BITS = 8
HALF_PERIOD_NS = 5
CLOCK_PORTS = ("clk", "ring_clk")
HELD_HIGH = ("scan_en", "test_mode")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE_FLOP = re.compile(r"^spare_\d+_sdfh_\d+$")
TIE_LOW = re.compile(r"^TIELO")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)$")
FIRST_STAGE = re.compile(r"(^|\.)first_stage(\[|\$|$)")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Verilog tokens
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<based>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<string>"[^"\n]*")
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens_of(text):
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "skip":
            found.append(match.group())
    return found


def bit_names(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    size = int(match.group(1)) if match.group(1) else 32
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if base == 0:
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            bits += digit * base if digit in "xz?" else format(int(digit, 16), f"0{base}b")
    bits = bits[-size:].rjust(size, "0")
    return [f"1'b{bit}" for bit in bits]


# ----------------------------------------------------------------------------
# Structural netlist
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.drivers = None

    def port_bits(self, port):
        return bit_names(port, self.widths.get(port))


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: '{expected}' expected, found '{token}' (token {self.position})")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                return bit_names(name, (first, second))
            self.take("]")
            return [f"{name}[{first}]"]
        return bit_names(name, module.widths.get(name))

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise NetlistError(f"{self.path}: 'module' expected, found '{token}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout"):
                self.take()
                self.declaration(module, token)
            elif token == "wire":
                self.take()
                self.declaration(module, None)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module, direction):
        width = self.range()
        while True:
            name = self.name()
            if width is not None:
                module.widths[name] = width
            if direction is not None:
                module.ports[name] = direction
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {cell} are not supported")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def read_netlist(path):
    return Parser(tokens_of(Path(path).read_text()), path).modules()


# ----------------------------------------------------------------------------
# Pin directions of the cell and macro models
# ----------------------------------------------------------------------------

DIRECTIONS = ("input", "output", "inout")
TYPE_WORDS = {"logic", "wire", "reg", "signed", "unsigned", "var", "bit"}


def model_directions(paths):
    cells = {}
    for path in paths:
        tokens = tokens_of(Path(path).read_text(errors="replace"))
        position = 0
        module = None
        direction = None
        depth = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "primitive":
                while position < len(tokens) and tokens[position] != "endprimitive":
                    position += 1
            elif token == "module" and position < len(tokens):
                module = tokens[position]
                cells[module] = {}
                position += 1
            elif token == "endmodule":
                module = None
            elif module is None:
                continue
            elif token in DIRECTIONS:
                direction = token
            elif token in (";", ")"):
                direction = None
            elif token == "[":
                depth += 1
            elif token == "]":
                depth -= 1
            elif direction and depth == 0 and token not in TYPE_WORDS and re.match(r"[A-Za-z_]", token):
                cells[module][token] = direction
    return cells


# ----------------------------------------------------------------------------
# Design of one level
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, level, modules, cells):
        if level not in modules:
            raise NetlistError(f"module {level} is not in the netlists")
        self.level = level
        self.modules = modules
        self.cells = cells
        self.source_cache = {}
        self.domain_cache = {}
        for module in modules.values():
            self.index_drivers(module)

    def cell_pins(self, cell):
        pins = self.cells.get(cell)
        if pins is None:
            pins = self.cells.get(FLAVOUR.sub("_ASAP7_75t_R", cell))
        return pins

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        pins = self.cell_pins(cell)
        return None if pins is None else pins.get(pin)

    def index_drivers(self, module):
        drivers = {}

        def add(net, driver):
            if net.startswith("1'b"):
                return
            if net in drivers and drivers[net] != driver:
                drivers[net] = ("conflict", drivers[net], driver)
            else:
                drivers[net] = driver

        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    add(bit, ("port", bit))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if self.pin_direction(cell, pin) == "output":
                    for index, bit in enumerate(bits):
                        add(bit, ("cell", name, pin, index))
        module.drivers = drivers

    def module_at(self, scope):
        module = self.modules[self.level]
        for instance in scope:
            module = self.modules[module.instances[instance][0]]
        return module

    # Driver of a net, followed through assigns and partition boundaries
    def source(self, scope, net):
        key = (scope, net)
        if key in self.source_cache:
            return self.source_cache[key]
        start = key
        for _ in range(10000):
            if net.startswith("1'b"):
                result = ("constant", scope, net)
                break
            module = self.module_at(scope)
            driver = module.drivers.get(net)
            if driver is None:
                result = ("open", scope, net)
                break
            kind = driver[0]
            if kind == "conflict":
                result = ("conflict", scope, net)
                break
            if kind == "assign":
                net = driver[1]
                continue
            if kind == "port":
                if not scope:
                    result = ("port", scope, net)
                    break
                parent = self.module_at(scope[:-1])
                cell, pins = parent.instances[scope[-1]]
                port, index = self.port_position(module, net)
                connected = pins.get(port, [])
                if index >= len(connected):
                    result = ("open", scope, net)
                    break
                scope, net = scope[:-1], connected[index]
                continue
            name, pin, index = driver[1:]
            cell, pins = module.instances[name]
            if cell in self.modules:
                scope, net = scope + (name,), self.modules[cell].port_bits(pin)[index]
                continue
            result = ("cell", scope, name, cell, pin)
            break
        else:
            raise NetlistError(f"no driver found for {net} within 10000 steps")
        self.source_cache[start] = result
        return result

    @staticmethod
    def port_position(module, bit):
        port = bit.split("[")[0] if bit not in module.ports else bit
        bits = module.port_bits(port)
        return port, bits.index(bit)

    def pin_net(self, scope, instance, pin):
        bits = self.module_at(scope).instances[instance][1].get(pin, [])
        return bits[0] if bits else None

    # Clock port that a flop's clock pin reaches through buffers and gates
    def domain(self, scope, instance):
        net = self.pin_net(scope, instance, "CLK")
        if net is None:
            return "none"
        trail = []
        result = None
        for _ in range(256):
            key = (scope, net)
            if key in self.domain_cache:
                result = self.domain_cache[key]
                break
            trail.append(key)
            found = self.source(scope, net)
            if found[0] == "port":
                result = found[2].split("[")[0]
                break
            if found[0] != "cell":
                result = "none"
                break
            _, scope, name, cell, pin = found
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
                net = self.pin_net(scope, name, "A")
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.pin_net(scope, name, "CLK")
            else:
                result = "none"
                break
            if net is None:
                result = "none"
                break
        for key in trail:
            self.domain_cache[key] = result or "none"
        return result or "none"

    # Flop that drives a net through buffers and inverters, if any
    def driving_flop(self, scope, net):
        for _ in range(256):
            if net is None:
                return None
            found = self.source(scope, net)
            if found[0] != "cell":
                return None
            _, scope, name, cell, pin = found
            if FLOP.match(cell):
                return scope, name
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return None
            net = self.pin_net(scope, name, "A")
        return None

    def scan_flops(self, scope=()):
        module = self.module_at(scope)
        for name, (cell, _) in module.instances.items():
            if SCAN_FLOP.match(cell):
                yield scope, name
            elif cell in self.modules:
                yield from self.scan_flops(scope + (name,))

    def black_boxes(self):
        found = set()
        for module in self.modules.values():
            for cell, _ in module.instances.values():
                if cell not in self.modules and self.cell_pins(cell) is None:
                    found.add(cell)
        return found


def full_name(scope, instance):
    return "/".join(scope + (instance,))


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverters = 0
        self.buffers = 0
        self.domain = "none"
        self.problems = []
        self.simulated = None

    @property
    def inverted(self):
        return (len(self.flops) + self.inverters) % 2 == 1


def trace_chain(design, index):
    chain = Chain(index)
    scope = ()
    net = f"scan_out[{index}]"
    visited = set()
    while True:
        found = design.source(scope, net)
        kind = found[0]
        if kind == "port":
            if found[2] != f"scan_in[{index}]":
                chain.problems.append(f"reaches {found[2]}, not scan_in[{index}]")
            break
        if kind != "cell":
            chain.problems.append(f"{kind} net {full_name(found[1], found[2])}, scan_in[{index}] not reached")
            break
        _, scope, name, cell, pin = found
        if (scope, name) in visited:
            chain.problems.append(f"loops at {full_name(scope, name)}")
            break
        visited.add((scope, name))
        if SCAN_FLOP.match(cell) and pin == "QN":
            chain.flops.append((scope, name))
            net = design.pin_net(scope, name, "SI")
        elif BUFFER.match(cell) and pin == "Y":
            chain.buffers += 1
            net = design.pin_net(scope, name, "A")
        elif INVERTER.match(cell) and pin == "Y":
            chain.inverters += 1
            net = design.pin_net(scope, name, "A")
        else:
            chain.problems.append(f"meets {cell} {full_name(scope, name)} at pin {pin}")
            break
        if net is None:
            chain.problems.append(f"{full_name(scope, name)} has no input net, scan_in[{index}] not reached")
            break
    chain.flops.reverse()

    domains = sorted({design.domain(scope, name) for scope, name in chain.flops})
    chain.domain = "+".join(domains) if domains else "none"
    if len(domains) > 1:
        chain.problems.append(f"mixes clock domains {', '.join(domains)}")
    elif domains and domains[0] not in CLOCK_PORTS:
        chain.problems.append(f"flops clocked from {domains[0]}")
    if not chain.flops:
        chain.problems.append("holds no scan flop")
    else:
        scope, name = chain.flops[-1]
        if FIRST_STAGE.search(name):
            chain.problems.append(f"ends on synchronizer first stage {full_name(scope, name)}")
        source = design.driving_flop(scope, design.pin_net(scope, name, "D"))
        if source and design.domain(*source) != design.domain(scope, name):
            chain.problems.append(f"ends on {full_name(scope, name)}, loaded from {full_name(*source)} "
                                  f"of the other clock")
    return chain


def trace_level(design):
    top = design.modules[design.level]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise NetlistError(f"{design.level} has no scan_in or scan_out port")
    count_in = len(top.port_bits("scan_in"))
    count_out = len(top.port_bits("scan_out"))
    if count_in != count_out:
        raise NetlistError(f"{design.level} has {count_in} scan inputs and {count_out} scan outputs")
    chains = [trace_chain(design, index) for index in range(count_in)]

    owner = {}
    for chain in chains:
        for flop in chain.flops:
            if flop in owner:
                chain.problems.append(f"shares {full_name(*flop)} with chain {owner[flop]}")
            owner.setdefault(flop, chain.index)
    orphans = [flop for flop in design.scan_flops() if flop not in owner and not spare_flop(design, flop)]
    return chains, orphans


# Spare flops stay off the chains with D, SE and SI on a tie-low cell
def spare_flop(design, flop):
    scope, name = flop
    if not SPARE_FLOP.match(name):
        return False
    for pin in ("D", "SE", "SI"):
        net = design.pin_net(scope, name, pin)
        if net is None:
            return False
        found = design.source(scope, net)
        if found[0] != "cell" or not TIE_LOW.match(found[3]):
            return False
    return True


# ----------------------------------------------------------------------------
# Faults for the check's own test
# ----------------------------------------------------------------------------

def statement_span(text, instance):
    written = instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else "\\" + instance + " "
    match = re.search(r"^[ \t]*[A-Za-z_]\w*[ \t]+" + re.escape(written) + r"[ \t]*\(", text, re.MULTILINE)
    if not match:
        raise NetlistError(f"instance {instance} not found in the netlist")
    return match.start(), text.index(";", match.end())


def replace_pin(text, instance, pin, connection):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        raise NetlistError(f"pin {pin} of {instance} not found in the netlist")
    statement = statement[:match.start(1)] + connection + statement[match.end(1):]
    return text[:start] + statement + text[end:]


def pin_text(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise NetlistError(f"pin {pin} of {instance} not found in the netlist")
    return match.group(1).strip()


# The port is moved onto another net, whether an assign or a buffer drives it
def drive_port(text, port_bit, connection):
    escaped = re.escape(port_bit)
    match = re.search(r"assign\s+" + escaped + r"\s*=\s*([^;]+);", text)
    if match:
        return text[:match.start(1)] + connection + text[match.end(1):]
    match = re.search(r"\.Y\(\s*" + escaped + r"\s*\)", text)
    if not match:
        raise NetlistError(f"no assign or buffer drives {port_bit} in the netlist")
    start = text.rindex(";", 0, match.start()) + 1
    end = text.index(";", match.end())
    statement = re.sub(r"\.A\([^()]*\)", f".A({connection})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def write_fault(design, netlist, chains, fault, out_path):
    own = [chain for chain in chains if chain.flops and not chain.flops[len(chain.flops) // 2][0]]
    if len(own) < (2 if fault == "swap" else 1):
        raise NetlistError("too few chains in the level's own netlist for the fault")
    text = Path(netlist).read_text()
    first = own[0].flops[len(own[0].flops) // 2][1]
    if fault == "swap":
        second = own[1].flops[len(own[1].flops) // 2][1]
        first_net = pin_text(text, first, "SI")
        second_net = pin_text(text, second, "SI")
        text = replace_pin(text, first, "SI", second_net)
        text = replace_pin(text, second, "SI", first_net)
        note = f"SI of {first} (chain {own[0].index}) and {second} (chain {own[1].index}) swapped"
    elif fault == "open":
        text = replace_pin(text, first, "SI", "")
        note = f"SI of {first} (chain {own[0].index}) left open"
    elif fault == "enable":
        text = replace_pin(text, first, "SE", "1'b0")
        note = f"SE of {first} (chain {own[0].index}) tied low"
    elif fault == "gate":
        gates = [name for name, (cell, _) in design.modules[design.level].instances.items() if CLOCK_GATE.match(cell)]
        if not gates:
            raise NetlistError("no clock gate in the level's own netlist")
        text = replace_pin(text, gates[0], "SE", "1'b0")
        note = f"SE of clock gate {gates[0]} tied low"
    else:
        stages = [(chain, name) for chain in own for scope, name in chain.flops
                  if not scope and FIRST_STAGE.search(name)]
        if not stages:
            raise NetlistError("no synchronizer first stage on a chain of the level's own netlist")
        chain, name = stages[0]
        text = drive_port(text, f"scan_out[{chain.index}]", pin_text(text, name, "QN"))
        note = f"scan_out[{chain.index}] moved onto the output of {name}"
    Path(out_path).write_text(text)
    return note


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def cycle_count(chains):
    return 2 * max(len(chain.flops) for chain in chains) + WALK_BITS


def write_testbench(design, chains, path):
    top = design.modules[design.level]
    count = len(chains)
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverted = ", ".join("1'b1" if chain.inverted else "1'b0" for chain in chains)
    clocks = [port for port in CLOCK_PORTS if top.ports.get(port) == "input"]
    if not clocks:
        raise NetlistError(f"{design.level} has no clock port")

    connections = []
    for port, direction in top.ports.items():
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction != "input":
            connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}({port})")
        elif port in HELD_HIGH:
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    ports = ",\n    ".join(connections)
    clock_lines = "\n".join(f"  logic {clock} = 1'b0;\n  always #{HALF_PERIOD_NS} {clock} = ~{clock};"
                            for clock in clocks)

    text = f"""// Generated by scripts/scan_shift.py for {design.level}
`timescale 1ns/1ps

module tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycle_count(chains)};
  localparam int WALK   = {WALK_BITS};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverted}}};

{clock_lines}

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  {design.level} dut (
    {ports}
  );

  function automatic bit pattern(int chain, int bit_index);
    if (bit_index < LENGTH[chain]) return 1'((bit_index + chain) >> 1);
    if (bit_index < LENGTH[chain] + WALK) return bit_index - LENGTH[chain] == chain % WALK;
    return 1'b0;
  endfunction

  int errors  [CHAINS];
  int unknown [CHAINS];
  int first   [CHAINS];
  int checked [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]  = 0;
      unknown[chain] = 0;
      first[chain]   = -1;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge {clocks[0]});
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < 2 * LENGTH[chain] + WALK) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first[chain] < 0) first[chain] = cycle;
          end else if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERT[chain])) begin
            errors[chain]++;
            if (first[chain] < 0) first[chain] = cycle;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      if (cycle % 1000 == 0) $display("SHIFT cycle %0d", cycle);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d checked %0d errors %0d unknown %0d first %0d",
               chain, checked[chain], errors[chain], unknown[chain], first[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def write_stub_models(design, path):
    names = set()
    for module in design.modules.values():
        for cell, pins in module.instances.values():
            if PHYSICAL_ONLY.match(cell) and cell not in design.cells and not pins:
                names.add(cell)
    lines = ["// Generated by scripts/scan_shift.py: cells without function"]
    lines += [f"module {name};\nendmodule" for name in sorted(names)]
    Path(path).write_text("\n".join(lines) + "\n")


# Cells of the low and super-low threshold flavours as wrappers of the
# regular one, whose function they share
def write_flavour_models(design, path):
    names = set()
    for module in design.modules.values():
        for cell, _ in module.instances.values():
            if FLAVOUR.search(cell) and cell not in design.cells and not PHYSICAL_ONLY.match(cell):
                names.add(cell)
    lines = ["// Generated by scripts/scan_shift.py: threshold flavours of the cell models"]
    for name in sorted(names):
        pins = design.cell_pins(name)
        if pins is None:
            raise NetlistError(f"no model for cell {name}")
        base = FLAVOUR.sub("_ASAP7_75t_R", name)
        declarations = "\n".join(f"  {direction} {pin};" for pin, direction in pins.items())
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"module {name} ({', '.join(pins)});\n{declarations}\n"
                     f"  {base} base ({connections});\nendmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(command, file_list, log_path, timeout):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(shlex.split(command) + [str(file_list)],
                                       stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            log.write(f"simulator not started: {error}\n")
            return "not started", time.monotonic() - started
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - started


def read_results(log_path, chains):
    done = False
    results = {}
    pattern = re.compile(r"SCAN chain (\d+) checked (\d+) errors (\d+) unknown (\d+) first (-?\d+)")
    for line in Path(log_path).read_text(errors="replace").splitlines():
        match = pattern.search(line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        elif "SCAN DONE" in line:
            done = True
    for chain in chains:
        result = results.get(chain.index)
        if result is None:
            chain.problems.append("no simulation result")
            continue
        checked, errors, unknown, first = result
        chain.simulated = result
        expected = len(chain.flops) + WALK_BITS
        if checked != expected:
            chain.problems.append(f"{checked} bits checked, {expected} expected")
        if errors:
            chain.problems.append(f"{errors} of {checked} bits wrong, first at cycle {first}")
        if unknown:
            chain.problems.append(f"{unknown} of {checked} bits unknown, first at cycle {first}")
    return done


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def kit_models():
    kit = os.environ.get("KIT_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    found = sorted(Path(kit, "verilog", "stdcell").glob("asap7sc7p5t_*.v"))
    return [str(path) for path in found]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a level and shift a pattern through them.")
    parser.add_argument("level", help="module of the level, e.g. prach_slice")
    parser.add_argument("netlists", nargs="+", help="netlist of the level, then those of its partitions")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--simulate", default=os.environ.get("SCAN_SIMULATE"),
                        help="simulator command, to which the file list is appended (top tb)")
    parser.add_argument("--cell-models", nargs="+", default=None, help="kit cell models (RVT)")
    parser.add_argument("--macro-models", nargs="+", default=[], help="SRAM simulation models")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for the simulation")
    parser.add_argument("--fault", choices=("swap", "open", "enable", "gate", "sync"),
                        help="run on a copy of the level's netlist with a fault put in")
    parser.add_argument("--trace-only", action="store_true", help="trace and report without simulating")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cell_models = arguments.cell_models if arguments.cell_models is not None else kit_models()
    if not cell_models:
        print("FAIL: no cell models found")
        return 1
    if not arguments.trace_only and not arguments.simulate:
        print("FAIL: no simulator command (--simulate or SCAN_SIMULATE)")
        return 1

    # Netlists and models
    started = time.monotonic()
    try:
        cells = model_directions(cell_models + arguments.macro_models)
        netlists = list(arguments.netlists)
        modules = {}
        for netlist in netlists:
            modules.update(read_netlist(netlist))
        design = Design(arguments.level, modules, cells)
        chains, orphans = trace_level(design)

        # Fault put into a copy, traced afresh
        fault_note = None
        if arguments.fault:
            faulty = out / f"{arguments.level}_{arguments.fault}.v"
            fault_note = write_fault(design, netlists[0], chains, arguments.fault, faulty)
            netlists[0] = str(faulty)
            modules = {}
            for netlist in netlists:
                modules.update(read_netlist(netlist))
            design = Design(arguments.level, modules, cells)
            chains, orphans = trace_level(design)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    traced = time.monotonic() - started

    failures = []
    if fault_note:
        print(f"fault: {fault_note}")
    print(f"traced {len(chains)} chains of {arguments.level} in {traced:.1f} s")
    black_boxes = design.black_boxes() - {name for name in design.cells}
    black_boxes = {name for name in black_boxes if not PHYSICAL_ONLY.match(name)}
    if black_boxes:
        failures.append(f"no model or netlist for {', '.join(sorted(black_boxes))}")
    if orphans:
        failures.append(f"{len(orphans)} scan flops on no chain, e.g. {full_name(*orphans[0])}")

    # Shift
    simulated = None
    if black_boxes and not arguments.trace_only:
        failures.append("shift not simulated")
    elif not arguments.trace_only:
        try:
            write_testbench(design, chains, out / "tb.sv")
            write_flavour_models(design, out / "flavours.v")
            write_stub_models(design, out / "physical.v")
        except NetlistError as error:
            print(f"FAIL: {error}")
            return 1
        sources = [out / "tb.sv"] + netlists + arguments.macro_models
        libraries = cell_models + [out / "flavours.v", out / "physical.v"]
        sources = [str(Path(path).resolve()) for path in sources]
        libraries = [str(Path(path).resolve()) for path in libraries]
        file_list = out / "files.f"
        file_list.write_text("\n".join(sources + [f"-v {path}" for path in libraries]) + "\n")
        print(f"simulating {cycle_count(chains)} shift cycles")
        code, simulated = simulate(arguments.simulate, file_list, out / "sim.log", arguments.timeout)
        done = read_results(out / "sim.log", chains)
        if code is None:
            failures.append(f"simulation timed out after {arguments.timeout:.0f} s")
        elif code == "not started":
            failures.append(f"simulator not started (log {out / 'sim.log'})")
        elif code != 0:
            failures.append(f"simulator exit code {code} (log {out / 'sim.log'})")
        elif not done:
            failures.append(f"simulation ended early (log {out / 'sim.log'})")

    # Verdicts
    print(f"{'level':<16} {'chain':>5} {'length':>7} {'inverters':>9}  {'domain':<12} {'polarity':<9} verdict")
    for chain in chains:
        if chain.problems:
            verdict = "FAIL"
        else:
            verdict = "TRACED" if arguments.trace_only else "PASS"
        polarity = "inverted" if chain.inverted else "direct"
        line = (f"{arguments.level:<16} {chain.index:>5} {len(chain.flops):>7} {chain.inverters:>9}  "
                f"{chain.domain:<12} {polarity:<9} {verdict}")
        if chain.problems:
            line += ": " + "; ".join(chain.problems)
        print(line)
    for failure in failures:
        print(f"FAIL: {failure}")
    flops = sum(len(chain.flops) for chain in chains)
    buffers = sum(chain.buffers for chain in chains)
    inverters = sum(chain.inverters for chain in chains)
    timing = f", simulation {simulated:.1f} s" if simulated is not None else ""
    print(f"{arguments.level}: {len(chains)} chains, {flops} scan flops, {buffers} buffers and "
          f"{inverters} inverters on links, trace {traced:.1f} s{timing}")

    if failures or any(chain.problems for chain in chains):
        print(f"SCAN SHIFT FAIL {arguments.level}")
        return 1
    print(f"SCAN SHIFT {'TRACED' if arguments.trace_only else 'PASS'} {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
