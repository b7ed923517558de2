#!/usr/bin/env python3
# ============================================================================
# spares_kept.py
# Spare cells of a routed level against its placement
# ============================================================================

"""Spare cells of a final DEF against those of the placed DEF."""

import argparse
import re
import sys

SPARE_NAME = re.compile(r"spare_(\d+)_(?:tie|[a-z0-9]+_\d+)$")
COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+(?:SOURCE|WEIGHT|EEQMASTER|REGION|HALO|ROUTEHALO|MASKSHIFT|PROPERTY)\b[^+]*)*"
    r"\s+\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\b(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
FIXED_STATES = ("FIXED", "FIRM")
# A spare tie-high cell has no input, and its output stays open
TIE_HIGH = re.compile(r"TIEHI")


class DefError(Exception):
    pass


def section(text, name, path):
    """Statements of one DEF section, split at their semicolons."""
    start = re.search(r"^\s*%s\s+\d+\s*;" % name, text, re.M)
    end = re.search(r"^\s*END\s+%s\b" % name, text, re.M)
    if not start or not end or end.start() < start.end():
        raise DefError("%s has no %s section" % (path, name))
    body = text[start.end():end.start()]
    return [statement.strip() for statement in body.split(";") if statement.strip()]


def read_def(path):
    """Spare components and the nets on their pins, from one DEF file."""
    try:
        with open(path, encoding="ascii", errors="strict") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError("%s cannot be read: %s" % (path, error))

    components = {}
    for statement in section(text, "COMPONENTS", path):
        if not statement.startswith("-"):
            raise DefError("%s: unparsed component line: %s" % (path, statement[:120]))
        words = statement.split(None, 2)
        if len(words) < 2 or not words[1].startswith("spare_"):
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise DefError("%s: unparsed component line: %s" % (path, statement[:120]))
        name, master, status, x, y, orient = match.groups()
        if x is None and status != "UNPLACED":
            raise DefError("%s: unparsed component line: %s" % (path, statement[:120]))
        location = (int(x), int(y)) if x is not None else None
        components[name] = (master, status, location, orient)

    pins = {}
    clock_nets = set()
    nets = {}
    for statement in section(text, "NETS", path):
        if not statement.startswith("-"):
            raise DefError("%s: unparsed net line: %s" % (path, statement[:120]))
        if "spare_" not in statement:
            continue
        parts = re.split(r"\s\+\s", statement, maxsplit=1)
        head, options = parts[0], parts[1] if len(parts) > 1 else ""
        words = head.split(None, 2)
        if len(words) < 2:
            raise DefError("%s: unparsed net line: %s" % (path, statement[:120]))
        net = words[1]
        connections = CONNECTION.findall(words[2]) if len(words) > 2 else []
        if len(words) > 2 and len(connections) != words[2].count("("):
            raise DefError("%s: unparsed connections of net %s" % (path, net))
        if re.search(r"(?:^|\s)USE\s+CLOCK\b", options) or ("PIN", "clk") in connections \
                or ("PIN", "ring_clk") in connections:
            clock_nets.add(net)
        nets[net] = connections
        for instance, pin in connections:
            if instance.startswith("spare_"):
                pins[(instance, pin)] = net
    return components, pins, clock_nets, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--final", required=True, help="DEF of the final stage")
    arguments = parser.parse_args()

    try:
        placed, placed_pins, placed_clocks, _ = read_def(arguments.placed)
        final, final_pins, final_clocks, final_nets = read_def(arguments.final)
    except DefError as error:
        print("FAIL  %s" % error)
        return 1

    failures = []

    def fail(text):
        failures.append(text)
        if len(failures) <= 20:
            print("FAIL  %s" % text)

    if not placed:
        fail("%s holds no spare cells" % arguments.placed)
    for name in sorted(set(placed) - set(final)):
        fail("%s is missing from the final layout" % name)
    for name in sorted(set(final) - set(placed)):
        fail("%s appears in the final layout only" % name)

    for name in sorted(set(placed) & set(final)):
        master, status, location, orient = placed[name]
        final_master, final_status, final_location, final_orient = final[name]
        if final_master != master:
            fail("%s was resized from %s to %s" % (name, master, final_master))
        if (final_location, final_orient) != (location, orient):
            fail("%s moved from %s %s to %s %s" % (name, location, orient, final_location, final_orient))
        for stage, state in (("placed", status), ("final", final_status)):
            if state not in FIXED_STATES:
                fail("%s is %s in the %s layout, not fixed" % (name, state, stage))

    # The pins on a net in the placement are the inputs and the tie cell's
    # output, since the placement check holds every other spare pin open
    inputs = {}
    for (instance, pin), net in placed_pins.items():
        inputs.setdefault(instance, {})[pin] = net
    for name in sorted(placed):
        island = SPARE_NAME.match(name)
        if not island:
            fail("%s fits no spare name" % name)
            continue
        tie_net = "spare_%s_tie_lo" % island.group(1)
        own = inputs.get(name, {})
        if not own and not TIE_HIGH.match(placed[name][0]):
            fail("%s has no pin on a net in the placement" % name)
        for pin, net in sorted(own.items()):
            is_tie_output = name.endswith("_tie") and pin == "L"
            expected_clock = pin == "CLK" and net in placed_clocks
            if net != tie_net and not expected_clock:
                fail("%s/%s is on %s in the placement, not %s" % (name, pin, net, tie_net))
            final_net = final_pins.get((name, pin))
            if expected_clock:
                if final_net not in final_clocks:
                    fail("%s/%s is on %s in the final layout, not a clock net" % (name, pin, final_net or "no net"))
            elif final_net != tie_net:
                kind = "output" if is_tie_output else "input"
                fail("the spare %s %s/%s is on %s in the final layout, not %s" % (kind, name, pin, final_net or "no net", tie_net))
    for (instance, pin), net in sorted(final_pins.items()):
        if instance in placed and pin not in inputs.get(instance, {}):
            fail("the spare output %s/%s is on net %s in the final layout" % (instance, pin, net))

    # A tie net holds its own island's spare pins only
    for net, connections in sorted(final_nets.items()):
        tie = re.match(r"spare_(\d+)_tie_lo$", net)
        if not tie:
            continue
        for instance, pin in connections:
            island = SPARE_NAME.match(instance)
            if not island or island.group(1) != tie.group(1):
                fail("the tie net %s reaches %s/%s in the final layout" % (net, instance, pin))

    if len(failures) > 20:
        print("FAIL  %d more spare faults" % (len(failures) - 20))
    if failures:
        return 1
    print("PASS  %d spare cells kept: same masters, places and orientations, fixed, inputs tied, outputs open"
          % len(placed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
