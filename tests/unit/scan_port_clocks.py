#!/usr/bin/env python3
# =============================================================================
# scan_port_clocks.py
# Clock of every scan port in shift and in func
# =============================================================================

"""Every scan port must be timed to the same clock in both modes, the clock
of the flops that its chain shifts. The budgets are read through
scripts/port_budgets.tcl. Run from the repository root; --sdc-dir names
another folder of constraints."""

import argparse
import fnmatch
import os
import subprocess
import sys

LEVELS = {"prach_slice": 4, "prach_detector": 2, "prach_top": 20}
MODES = ("func", "shift")
WHOLE = {"input": "ALL_INPUTS_BUT_CLOCKS", "output": "ALL_OUTPUTS"}


def budgets(sdc):
    result = subprocess.run(["tclsh", "scripts/port_budgets.tcl", sdc],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL  port_budgets.tcl on {sdc}: {result.stderr.strip()}")
    rows = []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] in ("input", "output"):
            if len(fields) < 6:
                raise SystemExit(f"FAIL  unparsed line of {sdc}: {line}")
            rows.append((fields[0], fields[1], fields[2], fields[5].split()))
    return rows


def port_clocks(rows, port, direction):
    clocks = {"max": set(), "min": set()}
    for row_direction, clock, bound, patterns in rows:
        if row_direction != direction:
            continue
        for pattern in patterns:
            if pattern == WHOLE[direction]:
                clocks[bound].add(clock)
                continue
            name, _, only = pattern.partition(":")
            if only and only != direction:
                continue
            if fnmatch.fnmatchcase(port, name.replace("[", "[[]")):
                clocks[bound].add(clock)
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc-dir", default="constraints")
    args = parser.parse_args()
    failed = 0
    checked = 0
    for level, chains in LEVELS.items():
        rows = {mode: budgets(os.path.join(args.sdc_dir, f"{level}.{mode}.sdc")) for mode in MODES}
        for chain in range(chains):
            for port, direction in ((f"scan_in[{chain}]", "input"), (f"scan_out[{chain}]", "output")):
                seen = {}
                for mode in MODES:
                    clocks = port_clocks(rows[mode], port, direction)
                    if len(clocks["max"]) != 1 or clocks["max"] != clocks["min"]:
                        print(f"FAIL  {level} {mode} {port}: clocks {sorted(clocks['max'])} max, "
                              f"{sorted(clocks['min'])} min, one clock expected")
                        failed += 1
                        continue
                    seen[mode] = clocks["max"].pop()
                checked += 1
                if len(seen) == 2 and seen["func"] != seen["shift"]:
                    print(f"FAIL  {level} {port}: {seen['func']} in func, {seen['shift']} in shift")
                    failed += 1
    print(f"scan_port_clocks: {checked - failed} passed, {failed} failed")
    return 1 if failed or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
