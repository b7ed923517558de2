#!/usr/bin/env python3
# ============================================================================
# mark_spares.py
# Frames round the spare islands of a layout picture
# ============================================================================

import argparse
import re
import subprocess
import sys

DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
SPARE = re.compile(r"-\s+spare_(\d+)_\S+\s+(\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = None
    die = None
    islands = {}
    with open(path) as handle:
        for line in handle:
            if units is None and (match := UNITS.match(line)):
                units = int(match.group(1))
            elif die is None and (match := DIE.match(line)):
                die = tuple(int(value) for value in match.groups())
            elif "spare_" in line and (match := SPARE.search(line)):
                island = int(match.group(1))
                x, y = int(match.group(3)), int(match.group(4))
                low_x, low_y, high_x, high_y = islands.get(island, (x, y, x, y))
                islands[island] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
    if units is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA line")
    return units, die, islands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--die", action="store_true", help="print the die area in um and stop")
    parser.add_argument("--picture")
    parser.add_argument("--out")
    parser.add_argument("--resolution", type=float, default=0.1, help="um per pixel")
    arguments = parser.parse_args()

    units, die, islands = read_def(arguments.def_file)
    if arguments.die:
        print(" ".join(f"{value / units:g}" for value in die))
        return 0
    if not islands:
        print(f"FAIL: no spare cell in {arguments.def_file}")
        return 1

    # Cell origins span an island less its last cell: the frame adds 4 um
    height = (die[3] - die[1]) / units
    draws = []
    for low_x, low_y, high_x, high_y in islands.values():
        left = (low_x / units - die[0] / units - 1.0) / arguments.resolution
        right = (high_x / units - die[0] / units + 3.0) / arguments.resolution
        top = (height - (high_y / units - die[1] / units) - 1.5) / arguments.resolution
        bottom = (height - (low_y / units - die[1] / units) + 1.0) / arguments.resolution
        draws.append(f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}")
    command = ["convert", arguments.picture, "-fill", "none", "-stroke", "#ffffff", "-strokewidth", "3"]
    for draw in draws:
        command += ["-draw", draw]
    command.append(arguments.out)
    subprocess.run(command, check=True)
    print(f"{len(islands)} spare islands framed in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
