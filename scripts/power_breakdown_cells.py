#!/usr/bin/env python3
# ============================================================================
# power_breakdown_cells.py
# Zero-delay cell models from Liberty for netlist simulation
# ============================================================================

"""Write a zero-delay Verilog model of each standard cell that the netlists use."""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
FF = re.compile(r"^\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def used_cells(netlists):
    cells = set()
    for path in netlists:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match and not match.group(1).startswith(PHYSICAL_ONLY):
                    cells.add(match.group(1))
    return cells


def read_liberty(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = pin = ff = None
    depth = 0
    cell_depth = pin_depth = ff_depth = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            match = CELL.match(line)
            if match and match.group(1) in wanted:
                cell = {"pins": {}, "ff": None, "gate": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = PIN.match(line)
                if match and pin is None and ff is None:
                    pin = cell["pins"].setdefault(match.group(1), {})
                    pin_depth = depth
                match = FF.match(line)
                if match and pin is None:
                    ff = {"state": match.group(1), "inverse": match.group(2)}
                    cell["ff"] = ff
                    ff_depth = depth
                if "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if pin is not None and key in ("direction", "function", "state_function"):
                        pin[key] = value
                    elif ff is not None and key in ("clocked_on", "next_state", "clear", "preset",
                                                    "clear_preset_var1"):
                        ff[key] = value
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if ff is not None and depth <= ff_depth:
                ff = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        raise ValueError(f"unparsed Liberty function '{function}'")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return f"({text})"


def write_model(name, cell, out):
    pins = cell["pins"]
    ports = []
    for pin, attributes in sorted(pins.items()):
        direction = attributes.get("direction")
        if direction in ("input", "output"):
            ports.append(f"{direction} wire {pin}")
        elif direction != "internal":
            raise ValueError(f"{name}: pin {pin} has direction {direction}")
    out.write(f"module {name}({', '.join(ports)});\n")

    if cell["gate"]:
        # A latch open while CLK is low holds the enable for the high phase.
        out.write("  logic state;\n")
        out.write("  always_latch if (!CLK) state = ENA | SE;\n")
        out.write("  assign GCLK = CLK & state;\n")
    elif cell["ff"] is not None:
        ff = cell["ff"]
        state, inverse = ff["state"], ff["inverse"]
        clock = ff["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        out.write(f"  logic {state};\n  wire {inverse} = ~{state};\n")
        out.write(f"  wire clock = {expression(clock.lstrip('!'))};\n")
        out.write(f"  wire next = {expression(ff['next_state'])};\n")
        events = [f"{edge} clock"]
        steps = []
        clear = ff.get("clear")
        preset = ff.get("preset")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(ff.get("clear_preset_var1", "L"))
            if both is None:
                raise ValueError(f"{name}: clear_preset_var1 {ff.get('clear_preset_var1')}")
            out.write(f"  wire clear = {expression(clear)};\n  wire preset = {expression(preset)};\n")
            events += ["posedge clear", "posedge preset"]
            steps = [f"if (clear && preset) {state} <= {both};",
                     f"else if (clear) {state} <= 1'b0;",
                     f"else if (preset) {state} <= 1'b1;",
                     f"else {state} <= next;"]
        elif clear or preset:
            level = "clear" if clear else "preset"
            value = "1'b0" if clear else "1'b1"
            out.write(f"  wire {level} = {expression(clear or preset)};\n")
            events.append(f"posedge {level}")
            steps = [f"if ({level}) {state} <= {value};", f"else {state} <= next;"]
        else:
            steps = [f"{state} <= next;"]
        out.write(f"  always @({' or '.join(events)})\n")
        for step in steps:
            out.write(f"    {step}\n")

    for pin, attributes in sorted(pins.items()):
        if attributes.get("direction") != "output" or cell["gate"]:
            continue
        function = attributes.get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        out.write(f"  assign {pin} = {expression(function)};\n")
    out.write("endmodule\n\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--cell", action="append", default=[],
                        help="a cell that the RTL instantiates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = used_cells(args.netlist) | set(args.cell)
    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path, wanted))
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"no Liberty cell for {', '.join(missing)}")

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            write_model(name, cells[name], out)
    print(f"{len(cells)} cell models in {args.out}")


if __name__ == "__main__":
    main()
