#!/usr/bin/env python3
# ============================================================================
# check_reports.py
# Constraint, macro and supply verdicts of a placed level
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def read_lines(path, failures):
    try:
        return path.read_text().splitlines()
    except OSError as error:
        failures.append(f"{path}: cannot be read ({error})")
        return None


def check_setup(path, failures):
    lines = read_lines(path, failures)
    if lines is None:
        return
    for line in lines:
        if line.startswith("Warning:"):
            failures.append(f"{path.name}: {line}")
        elif line.strip() and not line.startswith("  "):
            failures.append(f"{path.name}: line not understood: {line}")


def check_sdc_log(path, failures):
    lines = read_lines(path, failures)
    if lines is None:
        return
    for line in lines:
        if re.search(r"\b(WARNING|ERROR|Warning|Error)\b", line):
            failures.append(f"{path.name}: {line}")


def check_macros(path, failures):
    lines = read_lines(path, failures)
    if lines is None:
        return
    verdicts = [line for line in lines if line.startswith("macros:")]
    if len(verdicts) != 1:
        failures.append(f"{path.name}: no closing line with the macro count")
        return
    match = re.fullmatch(r"macros: (\d+), illegal: (\d+)", verdicts[0])
    if not match:
        failures.append(f"{path.name}: closing line not understood: {verdicts[0]}")
        return
    if int(match.group(1)) == 0:
        failures.append(f"{path.name}: no macro is placed")
    for line in lines:
        if line is not verdicts[0] and not line.rstrip().endswith("  legal"):
            failures.append(f"{path.name}: {line}")


def check_supply(path, failures):
    lines = read_lines(path, failures)
    if lines is None:
        return
    expected = {
        "net VDD: connected",
        "net VSS: connected",
        "supply pins without a net: 0",
    }
    for line in lines:
        if line not in expected:
            failures.append(f"{path.name}: {line}")
    for line in expected - set(lines):
        failures.append(f"{path.name}: missing '{line}'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level_dir", help="build folder of one level, holding its placement reports")
    arguments = parser.parse_args()
    level_dir = Path(arguments.level_dir)
    reports = level_dir / "reports"

    failures = []
    check_setup(reports / "place_check_setup.rpt", failures)
    check_sdc_log(level_dir / "place.sdc.log", failures)
    check_macros(reports / "place_macros.rpt", failures)
    check_supply(reports / "place_supply.rpt", failures)

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    if failures:
        print(f"FAIL: {level_dir.name}: {len(failures)} faults in the placement reports")
        return 1
    print(f"PASS: {level_dir.name}: constraints, macros and supplies as reported after placement")
    return 0


if __name__ == "__main__":
    sys.exit(main())
