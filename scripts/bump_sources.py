#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Bump feed points of the top for sign-off
# ============================================================================

import argparse
import math
import re
import sys

# Same array as the bump feed model of scripts/ir_drop.tcl
BUMP_PITCH = 50.0
BUMP_PAD = 16.0
RAILS = ("VDD", "VSS")

NET_START = re.compile(r"^\s*-\s+(\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")


def read_def(path):
    """Supply stripes on M9 by net, as (x_min, y_min, x_max, y_max) in um."""
    units = None
    die = None
    stripes = {rail: {"M9": []} for rail in RAILS}
    net = None
    in_special = False
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = NET_START.match(line)
                if start:
                    net = start.group(1)
                match = STRIPE.search(line)
                if match and net in stripes and match.group(1) == "M9":
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x0, y0, width = int(x0), int(y0), int(width)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    half = width / 2
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    stripes[net][layer].append(box)
    if units is None or die is None or len(die) < 4:
        raise ValueError("no UNITS or DIEAREA")
    scale = 1.0 / units
    for rail in RAILS:
        boxes = [tuple(value * scale for value in box) for box in stripes[rail]["M9"]]
        if not boxes:
            raise ValueError(f"no M9 stripe of {rail}")
        stripes[rail]["M9"] = sorted(set(boxes))
    return stripes, die[2] * scale, die[3] * scale


def bump_centres(rail, stripes, width, height, shift):
    """The rail's bumps over the die: VDD pads centred on the first VDD M9 strap
    and on the middle of the die, VSS half a pitch away in both directions."""
    first = stripes["VDD"]["M9"][0]
    x_origin = (first[0] + first[2]) / 2
    y_origin = height / 2 + shift
    if rail == "VSS":
        x_origin += BUMP_PITCH / 2
        y_origin += BUMP_PITCH / 2
    x_origin -= math.floor(x_origin / BUMP_PITCH) * BUMP_PITCH
    y_origin -= math.floor(y_origin / BUMP_PITCH) * BUMP_PITCH
    y = y_origin
    while y <= height:
        x = x_origin
        while x <= width:
            yield x, y
            x += BUMP_PITCH
        y += BUMP_PITCH


def feed_points(rail, stripes, width, height, shift):
    """Under each pad, points along every M9 strap of the rail whose centre
    lies under the pad. Each point stands for a square as wide as the strap,
    so the points are spread over the pad's length with no overlap."""
    half = BUMP_PAD / 2
    points = []
    for x, y in bump_centres(rail, stripes, width, height, shift):
        for m9 in stripes[rail]["M9"]:
            strap_x = (m9[0] + m9[2]) / 2
            strap_width = m9[2] - m9[0]
            if abs(strap_x - x) > half:
                continue
            count = max(1, int(BUMP_PAD // strap_width))
            step = BUMP_PAD / count
            for index in range(count):
                strap_y = y - half + step * (index + 0.5)
                if m9[1] + strap_width / 2 <= strap_y <= m9[3] - strap_width / 2:
                    points.append((strap_x, strap_y))
    return sorted(set(points))


def power_block(stripes, width, height, shift):
    lines = ["[power]"]
    for rail in RAILS:
        points = feed_points(rail, stripes, width, height, shift)
        if not points:
            raise ValueError(f"no feed point of {rail}")
        lines.append(f"sources.{rail} = [")
        lines.extend(f'    ["M9", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Print the [power] sources of the top for sign-off.")
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("--shift", type=float, default=0.0, help="moves the bump array north, in um")
    parser.add_argument("--check", metavar="TOML",
                        help="fail unless this configuration holds exactly the list written for the DEF")
    arguments = parser.parse_args()

    try:
        stripes, width, height = read_def(arguments.def_file)
        block = power_block(stripes, width, height, arguments.shift)
    except (OSError, ValueError) as error:
        print(f"FAIL: {arguments.def_file}: {error}", file=sys.stderr)
        return 2

    if not arguments.check:
        sys.stdout.write(block)
        return 0
    try:
        with open(arguments.check) as configuration:
            text = configuration.read()
    except OSError as error:
        print(f"FAIL: {arguments.check}: {error}", file=sys.stderr)
        return 2
    if block not in text:
        print(f"FAIL: the [power] sources of {arguments.check} are not those of {arguments.def_file}; "
              f"write them again with {sys.argv[0]}")
        return 1
    print(f"PASS: {arguments.check} feeds the bumps of {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
