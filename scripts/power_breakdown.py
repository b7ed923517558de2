#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power of one level by group, threshold class and unit
# ============================================================================

"""Group the per-instance power of a level and write its tables."""

import argparse
import collections
import json
import re
import sys
import tomllib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from power_breakdown_cells import read_liberty  # noqa: E402

SRAM_PORTS = (("clk", "ce_in"), ("rclk", "ren_in"), ("wclk", "wen_in"))
GROUPS = ("sram", "clock", "register", "logic", "port", "physical", "partition", "spare")
SPARE = re.compile(r"^spare_\d+_")
CLASSES = ("L", "R", "SL")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SINGLE_INPUT = re.compile(r"^(BUF|HB|INV|CKINV)")
CLASS_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
CREATE_CLOCK = re.compile(r"create_clock\b.*\[get_ports \{?([^}\]]+)\}?\]")
FLOW_NAME = re.compile(r"^(hold|rebuffer|remap|split|load_slew|clkbuf|clkload|input|output|"
                       r"eco_port_buffer|port_clock_buffer|sram_clock_buffer|wire|max_cap|fanout)")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [name.strip() for name in text[1:-1].split(",") if name.strip()]
    return [text] if text else []


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    """Return ports {name: direction} and instances {name: (cell, {pin: [nets]})}."""
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"{path}: no module {top}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    instances = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            names = statement.split(None, 1)[1]
            names = re.sub(r"^\[[^\]]*\]", "", names.strip())
            width = re.match(r"^\s*\[(\d+):(\d+)\]", statement.split(None, 1)[1])
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = word
                else:
                    ports[name] = word
            continue
        if word == "assign":
            # An output port fed straight from a net: that net counts as the port's.
            match = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match or ports.get(clean(match.group(1))) != "output":
                sys.exit(f"{path}: unparsed assign: {statement[:80]}")
            ports[clean(match.group(2))] = "output"
            continue
        if word in ("wire", "endmodule"):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, nets in CONNECTION.findall(connections):
            pins[pin] = [clean(net) for net in net_names(nets)]
        instances[clean(name)] = (cell, pins)
    return ports, instances


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def classify(ports, instances, liberty, clock_ports):
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        directions = liberty.get(cell, {}).get("pins", {})
        for pin, nets in pins.items():
            direction = directions.get(pin, {}).get("direction")
            if direction is None and cell in liberty:
                sys.exit(f"{name}: pin {pin} of {cell} is not in Liberty")
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                elif direction == "input":
                    sinks[net].append((name, pin))

    # Each clock net keeps the nearest clock gate above it, None if ungated.
    clock_nets = {}
    frontier = [(net, None) for net in clock_ports]
    while frontier:
        net, gate = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets[net] = gate
        for name, pin in sinks.get(net, []):
            cell, pins = instances[name]
            entry = liberty.get(cell, {})
            if entry.get("gate") and pin == "CLK":
                frontier.extend((out, name) for out in pins.get("GCLK", []))
            elif SINGLE_INPUT.match(cell):
                for out, nets in pins.items():
                    if entry["pins"].get(out, {}).get("direction") == "output":
                        frontier.extend((out_net, gate) for out_net in nets)

    input_ports = {name for name, direction in ports.items() if direction == "input"}
    output_ports = {name for name, direction in ports.items() if direction == "output"}
    groups = {}
    outputs = {}
    for name, (cell, pins) in instances.items():
        entry = liberty.get(cell)
        if cell.startswith(PHYSICAL_ONLY):
            groups[name] = "physical"
            continue
        if entry is None:
            sys.exit(f"{name}: no Liberty for {cell}")
        outs = [net for pin, nets in pins.items()
                if entry["pins"].get(pin, {}).get("direction") == "output" for net in nets]
        ins = [net for pin, nets in pins.items()
               if entry["pins"].get(pin, {}).get("direction") == "input" for net in nets]
        outputs[name] = outs
        if SPARE.match(name):
            groups[name] = "spare"
        elif cell.startswith(("fakeram", "fakeregfile")):
            groups[name] = "sram"
        elif not CLASS_SUFFIX.search(cell):
            groups[name] = "partition"
        elif entry["gate"] or any(net in clock_nets for net in outs):
            groups[name] = "clock"
        elif entry["ff"] is not None:
            groups[name] = "register"
        elif cell.startswith(("BUF", "HB")) and (any(net in input_ports for net in ins) or
                                                  any(net in output_ports for net in outs)):
            groups[name] = "port"
        else:
            groups[name] = "logic"

    # Every register and SRAM clock pin must sit on a clock net.
    unclocked = []
    for name, (cell, pins) in instances.items():
        if groups.get(name) in ("register", "sram"):
            for pin in ("CLK", "clk", "rclk", "wclk"):
                for net in pins.get(pin, []):
                    if net not in clock_nets:
                        unclocked.append(f"{name}/{pin} on {net}")
    # The gate above each clocked cell: for a register or SRAM its clock pin's,
    # for a clock cell its output net's, and a gate counts as above itself.
    gates = {}
    for name, (cell, pins) in instances.items():
        group = groups.get(name)
        if group in ("register", "sram"):
            nets = [net for pin in ("CLK", "clk", "rclk", "wclk") for net in pins.get(pin, [])]
            gates[name] = clock_nets.get(nets[0]) if nets else None
        elif group == "clock":
            if liberty[cell]["gate"]:
                gates[name] = clock_nets.get(pins.get("CLK", [None])[0])
            else:
                gates[name] = next((clock_nets[net] for net in outputs[name] if net in clock_nets),
                                   None)
    return groups, outputs, sinks, drivers, clock_nets, unclocked, gates


def is_named(name):
    return "." in name or "$" in name


def map_units(instances, groups, outputs, sinks, drivers, top):
    units = {}
    for name in instances:
        if groups[name] == "physical":
            continue
        if "." in name:
            units[name] = name.rsplit(".", 1)[0]
        elif "$" in name or groups[name] == "partition":
            units[name] = name if groups[name] == "partition" else top
    # A partition's inputs are the top's wiring, so a partition gives no unit.
    frontier = [name for name in units if groups[name] != "partition"]
    while frontier:
        candidates = set()
        for name in frontier:
            for pin, nets in instances[name][1].items():
                for net in nets:
                    driver = drivers.get(net)
                    if driver and driver[0] not in units and groups.get(driver[0]) != "physical":
                        candidates.add(driver[0])
        chosen = {}
        for name in candidates:
            votes = collections.Counter(units[sink] for net in outputs[name]
                                        for sink, _ in sinks.get(net, [])
                                        if sink in units and groups[sink] != "partition")
            if votes:
                best = max(votes.values())
                chosen[name] = min(unit for unit, count in votes.items() if count == best)
        units.update(chosen)
        frontier = list(chosen)
    for name in instances:
        if groups[name] != "physical" and name not in units:
            units[name] = top
    return units


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                sys.exit(f"{path}: short line {line.strip()}")
            power[fields[0]] = (fields[1], *(float(value) for value in fields[2:5]))
    return power


def stated_macro_mw(limits):
    with open(limits, "rb") as file:
        data = tomllib.load(file)
    return data.get("power", {}).get("macro_mw", {})


def breakdown(args):
    liberty = {}
    ports, instances = read_netlist(args.netlist, args.top)
    wanted = {cell for cell, _ in instances.values()}
    for path in args.liberty:
        liberty.update(read_liberty(path, wanted))
    clock_ports = []
    with open(args.sdc) as sdc:
        for line in sdc:
            match = CREATE_CLOCK.search(line)
            if match:
                clock_ports.extend(match.group(1).split())
    if not clock_ports:
        sys.exit(f"{args.sdc}: no clock on a port")

    groups, outputs, sinks, drivers, clock_nets, unclocked, gates = classify(
        ports, instances, liberty, clock_ports)
    units = map_units(instances, groups, outputs, sinks, drivers, args.top)
    power = read_power(args.power)
    missing = sorted(set(instances) - set(power))
    # The netlist leaves out fill cells, which must then draw nothing.
    extra = sorted(name for name in set(power) - set(instances)
                   if not (power[name][0].startswith(PHYSICAL_ONLY) and not any(power[name][1:])))
    for name in set(power) - set(instances):
        groups[name] = "physical"
    if missing or extra:
        sys.exit(f"{args.power}: {len(missing)} netlist instances missing "
                 f"({missing[:3]}), {len(extra)} unknown ({extra[:3]})")
    stated = stated_macro_mw(args.limits) if args.limits else {}

    partitions = {}
    for item in args.partition or []:
        cell, path = item.split("=", 1)
        with open(path) as file:
            partitions[cell] = json.load(file)

    zero = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "stated": 0.0}
    table = {group: dict(zero, leakage_by_class={c: 0.0 for c in CLASSES}, cells=0)
             for group in GROUPS}
    unit_power = collections.defaultdict(float)
    unit_groups = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, internal, switching, leakage) in power.items():
        group = groups[name]
        entry = table[group]
        entry["cells"] += 1
        extra_mw = 0.0
        if group == "partition":
            if cell not in partitions:
                sys.exit(f"{name}: no breakdown given for partition {cell}")
            # Switching on the top's nets that a partition drives is the top's
            # own, and is kept apart from the partition's run.
            entry["switching"] += switching * 1e3
            entry["internal"] += internal * 1e3
            entry["leakage"] += leakage * 1e3
            entry["own_mw"] = entry.get("own_mw", 0.0) + (internal + switching + leakage) * 1e3
            unit_power[name] += (internal + switching + leakage) * 1e3
            unit_groups[name]["partition"] += (internal + switching + leakage) * 1e3
            inner = partitions[cell]
            for inner_group, values in inner["groups"].items():
                target = table[inner_group] if inner_group != "partition" else entry
                for key in ("internal", "switching", "leakage", "stated"):
                    target[key] += values[key]
                if inner_group != "partition":
                    target["cells"] += values["cells"]
                for c in CLASSES:
                    target["leakage_by_class"][c] += values["leakage_by_class"][c]
            for unit, value in inner["units"].items():
                unit_power[f"{name}.{unit}" if unit != cell else name] += value
                for inner_group, part in inner["unit_groups"][unit].items():
                    unit_groups[f"{name}.{unit}" if unit != cell else name][inner_group] += part
            continue
        entry["internal"] += internal * 1e3
        entry["switching"] += switching * 1e3
        entry["leakage"] += leakage * 1e3
        match = CLASS_SUFFIX.search(cell)
        if match:
            entry["leakage_by_class"][match.group(1)] += leakage * 1e3
        elif leakage and group != "sram":
            sys.exit(f"{name}: leakage on {cell} with no threshold class")
        if group == "sram":
            extra_mw = float(stated.get(cell, 0.0))
            entry["stated"] += extra_mw
        total = (internal + switching + leakage) * 1e3 + extra_mw
        unit = units.get(name)
        if unit is None:
            if total:
                sys.exit(f"{name}: {cell} draws {total} mW but has no unit")
            continue
        unit_power[unit] += total
        unit_groups[unit][group] += total

    # Cells that the layout flow added, by the prefix of their names
    added = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage) in power.items():
        match = FLOW_NAME.match(name)
        if match and groups[name] != "physical":
            added[match.group(1)][0] += 1
            added[match.group(1)][1] += (internal + switching + leakage) * 1e3

    level_total = sum(g["internal"] + g["switching"] + g["leakage"] + g["stated"]
                      for g in table.values())
    activity = read_pins(args.pins) if args.pins else {}
    gating = gating_figures(instances, groups, gates, power, liberty, activity, stated,
                            args.frequency_hz, units)
    slack = slack_figures(args.slack, power, groups) if args.slack else None
    named = sum(1 for name in instances if groups[name] != "physical" and is_named(name))
    summary = {
        "level": args.top,
        "power": args.power,
        "total_mw": level_total,
        "groups": table,
        "units": dict(unit_power),
        "unit_groups": {unit: dict(values) for unit, values in unit_groups.items()},
        "clock_nets": len(clock_nets),
        "unclocked_pins": unclocked,
        "named_cells": named,
        "mapped_cells": sum(1 for name in units if not is_named(name)),
        "flow_cells": {prefix: {"cells": value[0], "mw": value[1]} for prefix, value in added.items()},
        "gating": gating,
        "slack": slack,
    }
    if args.figures:
        with open(args.figures) as file:
            figures = json.load(file)["figures"]
        summary["signoff_mw"] = {key: figures[key] for key in figures if key.endswith("power_mw")}
    return summary


def read_pins(path):
    activity = {}
    with open(path) as table:
        table.readline()
        for line in table:
            pin, density, duty, origin = line.rstrip("\n").split("\t")
            activity[pin] = (float(density), float(duty), origin)
    return activity


def gating_figures(instances, groups, gates, power, liberty, activity, stated, frequency, units):
    """Power behind clock gates and the activity that gating could use."""
    figures = {}
    ungated = collections.defaultdict(lambda: [0, 0.0])
    for name, gate in gates.items():
        if groups[name] == "register" and gate is None:
            first = units[name].split(".", 1)[0]
            ungated[first][0] += 1
            ungated[first][1] += power[name][1] * 1e3
    figures["ungated_registers_by_unit"] = {unit: {"cells": value[0], "internal_mw": value[1]}
                                            for unit, value in ungated.items()}
    for group in ("register", "sram", "clock"):
        split = {"gated": [0, 0.0], "ungated": [0, 0.0]}
        for name, gate in gates.items():
            if groups[name] != group:
                continue
            cell, internal, switching, leakage = power[name]
            key = "ungated" if gate is None or gate == name else "gated"
            split[key][0] += 1
            split[key][1] += (internal + switching + leakage) * 1e3
        figures[group] = {key: {"cells": value[0], "mw": value[1]} for key, value in split.items()}

    flops_per_gate = collections.Counter(gate for name, gate in gates.items()
                                         if groups[name] == "register" and gate is not None)
    icgs = [name for name, (cell, _) in instances.items() if liberty.get(cell, {}).get("gate")]
    sizes = sorted(flops_per_gate.get(name, 0) for name in icgs)
    figures["gates"] = {
        "count": len(icgs),
        "flops_min": sizes[0] if sizes else 0,
        "flops_median": sizes[len(sizes) // 2] if sizes else 0,
        "flops_max": sizes[-1] if sizes else 0,
    }
    if not activity:
        return figures

    # Share of cycles with the gate open, from its GCLK toggles.
    open_share = {}
    for name in icgs:
        density = activity.get(f"{name}/GCLK", (None,))[0]
        if density is None:
            sys.exit(f"{name}/GCLK has no activity in the pin table")
        open_share[name] = density / (2 * frequency)
    weighted = sum(open_share[name] * flops_per_gate.get(name, 0) for name in icgs)
    gated_flops = sum(flops_per_gate.get(name, 0) for name in icgs)
    figures["gates"]["open_share_by_flops"] = weighted / gated_flops if gated_flops else None
    figures["gates"]["open_share_bins"] = share_bins(open_share.values())

    # Ungated registers whose output changes in few cycles could be gated.
    holding = {"cells": 0, "mw": 0.0, "toggle_share": 0.0}
    for name, gate in gates.items():
        if groups[name] != "register" or gate is not None:
            continue
        cell, internal, switching, leakage = power[name]
        output = next((pin for pin in ("QN", "Q") if f"{name}/{pin}" in activity), None)
        if output is None:
            sys.exit(f"{name}: no output activity in the pin table")
        share = activity[f"{name}/{output}"][0] / frequency
        if share < 1 / 16:
            holding["cells"] += 1
            holding["mw"] += internal * 1e3
            holding["toggle_share"] += share
    if holding["cells"]:
        holding["toggle_share"] /= holding["cells"]
    figures["ungated_holding"] = holding

    # SRAM clock pin power in cycles with no access on that clock's port. The
    # macros' Liberty puts equal energy on each clock pin and nearly all of
    # their internal power there.
    srams = {}
    for name, group in groups.items():
        if group != "sram":
            continue
        cell, internal, switching, leakage = power[name]
        ports = [(clock, enable) for clock, enable in SRAM_PORTS
                 if clock in instances[name][1]]
        duties = []
        for clock, enable in ports:
            duty = activity.get(f"{name}/{enable}", (None, None, None))[1]
            if duty is None:
                sys.exit(f"{name}/{enable} has no activity in the pin table")
            duties.append(duty)
        if not duties:
            sys.exit(f"{name}: no clock and enable pins known for {cell}")
        idle = internal * 1e3 * sum(1 - duty for duty in duties) / len(duties)
        srams[name] = {"cell": cell, "internal_mw": internal * 1e3, "enable_duty": duties,
                       "idle_clock_mw": idle, "stated_mw": float(stated.get(cell, 0.0))}
    figures["srams"] = srams
    return figures


def share_bins(values):
    bins = {"closed (<1%)": 0, "1-25%": 0, "25-75%": 0, "75-99%": 0, "open (>99%)": 0}
    for value in values:
        if value < 0.01:
            bins["closed (<1%)"] += 1
        elif value < 0.25:
            bins["1-25%"] += 1
        elif value < 0.75:
            bins["25-75%"] += 1
        elif value <= 0.99:
            bins["75-99%"] += 1
        else:
            bins["open (>99%)"] += 1
    return bins


SLACK_BINS = ((None, 0.0, "below 0"), (0.0, 0.010, "0-10 ps"), (0.010, 0.025, "10-25 ps"),
              (0.025, 0.050, "25-50 ps"), (0.050, 0.100, "50-100 ps"), (0.100, None, "100 ps up"))


def slack_figures(path, power, groups):
    """Cells and leakage per threshold class and slack bin, and a class swap estimate."""
    rows = []
    with open(path) as table:
        table.readline()
        for line in table:
            name, cell, slack = line.rstrip("\n").split("\t")
            match = CLASS_SUFFIX.search(cell)
            if not match or groups.get(name) in ("physical", None):
                continue
            rows.append((name, cell, match.group(1), None if slack == "INF" else float(slack)))
    if not rows:
        sys.exit(f"{path}: no timed cells")

    # Leakage of one cell in each class, as the design's own instances draw it.
    per_cell = collections.defaultdict(list)
    for name, cell, vt, slack in rows:
        per_cell[cell].append(power[name][3])
    mean = {cell: sum(values) / len(values) for cell, values in per_cell.items()}

    figures = {}
    for vt in CLASSES:
        figures[vt] = {label: {"cells": 0, "leakage_mw": 0.0} for *_, label in SLACK_BINS}
        figures[vt]["untimed"] = {"cells": 0, "leakage_mw": 0.0}
    swap = {"cells": 0, "leakage_mw": 0.0, "saved_mw": 0.0, "no_twin": 0}
    for name, cell, vt, slack in rows:
        leakage = power[name][3] * 1e3
        if slack is None:
            label = "untimed"
        else:
            label = next(label for low, high, label in SLACK_BINS
                         if (low is None or slack >= low) and (high is None or slack < high))
        figures[vt][label]["cells"] += 1
        figures[vt][label]["leakage_mw"] += leakage
        # An SLVT cell with 50 ps or more could take the LVT twin.
        if vt == "SL" and slack is not None and slack >= 0.050:
            twin = CLASS_SUFFIX.sub("_ASAP7_75t_L", cell)
            swap["cells"] += 1
            swap["leakage_mw"] += leakage
            if twin in mean and mean[cell] > 0:
                swap["saved_mw"] += leakage * (1 - mean[twin] / mean[cell])
            else:
                swap["no_twin"] += 1
    figures["swap_sl_to_l"] = swap
    return figures


def format_mw(value):
    return f"{value:,.3f}" if abs(value) < 10 else f"{value:,.2f}"


def write_tables(summary, out, count):
    total = summary["total_mw"]
    lines = []
    lines.append(f"Level {summary['level']}, total {format_mw(total)} mW")
    lines.append("")
    header = ("Group", "Cells", "Switching", "Internal", "Leakage", "Stated", "Total", "Share",
              "Leak L", "Leak R", "Leak SL")
    rows = []
    for group in GROUPS:
        g = summary["groups"][group]
        sum_mw = g["internal"] + g["switching"] + g["leakage"] + g["stated"]
        if not g["cells"] and not sum_mw:
            continue
        rows.append((group, f"{g['cells']:,}", format_mw(g["switching"]), format_mw(g["internal"]),
                     format_mw(g["leakage"]), format_mw(g["stated"]), format_mw(sum_mw),
                     f"{100 * sum_mw / total:.1f}%",
                     *(format_mw(g["leakage_by_class"][c]) for c in CLASSES)))
    lines += rst_table(header, rows)
    lines.append("")
    ranked = sorted(summary["units"].items(), key=lambda item: -item[1])[:count]
    rows = []
    for unit, value in ranked:
        parts = summary["unit_groups"][unit]
        main = max(parts, key=parts.get)
        rows.append((unit, format_mw(value), f"{100 * value / total:.1f}%", main))
    lines += rst_table(("Unit", "Power (mW)", "Share", "Largest group"), rows)
    lines.append("")
    rollup = collections.defaultdict(float)
    for unit, value in summary["units"].items():
        rollup[unit.split(".", 1)[0]] += value
    rows = [(unit, format_mw(value), f"{100 * value / total:.1f}%")
            for unit, value in sorted(rollup.items(), key=lambda item: -item[1])[:count]]
    lines += rst_table(("First-level unit", "Power (mW)", "Share"), rows)
    lines.append("")
    by_group = collections.defaultdict(lambda: collections.defaultdict(float))
    for unit, parts in summary["unit_groups"].items():
        for group, value in parts.items():
            by_group[unit.split(".", 1)[0]][group] += value
    shown = [group for group in GROUPS if any(group in parts for parts in by_group.values())]
    rows = [(unit, *(format_mw(by_group[unit].get(group, 0.0)) for group in shown))
            for unit, _ in sorted(rollup.items(), key=lambda item: -item[1])[:count]]
    lines += rst_table(("First-level unit", *shown), rows)
    out.write("\n".join(lines) + "\n")


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--sdc", required=True, help="an SDC with the clocks, for their ports")
    parser.add_argument("--power", required=True, help="instances.tsv of a power run")
    parser.add_argument("--limits", help="limits file with [power] macro_mw")
    parser.add_argument("--partition", action="append", help="CELL=breakdown.json")
    parser.add_argument("--figures", help="report.json of the sign-off run, to compare")
    parser.add_argument("--units", type=int, default=10)
    parser.add_argument("--pins", help="pins.tsv of the same power run")
    parser.add_argument("--slack", help="slack.tsv of an SS timing run")
    parser.add_argument("--frequency-hz", type=float, default=1 / 0.678e-9)
    parser.add_argument("--unannotated", help="unannotated.txt of the power run, which must be empty")
    parser.add_argument("--tolerance-mw", type=float,
                        help="fail unless the total is the sign-off power_mw within this")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tables", required=True)
    args = parser.parse_args()

    if args.unannotated:
        with open(args.unannotated) as file:
            left = [line.split("\t")[0] for line in file if line.strip()]
        if left:
            sys.exit(f"FAIL {len(left)} pins have no activity from the simulation, "
                     f"first {left[0]} ({args.unannotated})")
    summary = breakdown(args)
    print(f"{args.top}: {summary['total_mw']:.4f} mW, {summary['clock_nets']} clock nets, "
          f"{len(summary['unclocked_pins'])} clock pins off clock nets, "
          f"{summary['mapped_cells']} cells mapped to units by their loads")
    if "signoff_mw" in summary:
        reference = summary["signoff_mw"]["power_mw"]
        print(f"sign-off power_mw {reference:.4f}, difference "
              f"{summary['total_mw'] - reference:+.6f} mW")
    if summary["unclocked_pins"]:
        print("clock pins off clock nets: " + ", ".join(summary["unclocked_pins"][:5]))
    if args.tolerance_mw is not None:
        if "signoff_mw" not in summary:
            sys.exit("--tolerance-mw needs --figures")
        difference = summary["total_mw"] - summary["signoff_mw"]["power_mw"]
        if abs(difference) > args.tolerance_mw:
            sys.exit(f"FAIL total differs from the sign-off power_mw by {difference:+.4f} mW "
                     f"(tolerance {args.tolerance_mw} mW)")
        print(f"total agrees with the sign-off power_mw within {args.tolerance_mw} mW")
    with open(args.json, "w") as file:
        json.dump(summary, file, indent=1)
    with open(args.tables, "w") as file:
        write_tables(summary, file, args.units)


if __name__ == "__main__":
    main()
