#!/usr/bin/env python3
# ============================================================================
# check_reports.py
# Verdicts of the placement and routing reports of a level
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


def read_pending(path, failures):
    lines = read_lines(path, failures)
    if lines is None:
        return set()
    return {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}


def read_figure(lines, pattern, path, failures):
    found = [re.fullmatch(pattern, line.strip()) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        failures.append(f"{path.name}: expected one line like '{pattern}', found {len(found)}")
        return None
    return float(found[0].group(1))


def check_routed(level_dir, stage, pending, failures, notes):
    """Router markers, slew and capacitance (test ports released) and slack
    of the routed level after its timing repair."""
    level = level_dir.name
    reports = level_dir / "reports"

    summary_path = reports / f"{stage}_summary.rpt"
    lines = read_lines(summary_path, failures)
    if lines is not None:
        markers = read_figure(lines, r"router violations: (\d+)", summary_path, failures)
        if markers is not None and markers > 0:
            key = f"{level}_router_drc"
            if key in pending:
                notes.append(f"{key}: {markers:.0f} router violations, listed in signoff/pending")
            else:
                failures.append(f"{summary_path.name}: {markers:.0f} router violations")

        for kind in ("slew", "capacitance"):
            count = read_figure(lines, rf"{kind} violations: (\d+)", summary_path, failures)
            if count is not None and count > 0:
                key = f"{level}:electrical"
                if key in pending:
                    notes.append(f"{key}: {count:.0f} {kind} violations, listed in signoff/pending")
                else:
                    failures.append(f"{summary_path.name}: {count:.0f} {kind} violations")

    slack_path = reports / f"{stage}_wns.rpt"
    lines = read_lines(slack_path, failures)
    if lines is None:
        return
    for side, name in (("max", "setup"), ("min", "hold")):
        slack = read_figure(lines, rf"worst slack {side} (-?[0-9.]+)", slack_path, failures)
        if slack is None or slack >= 0:
            continue
        key = f"{level}_{name}"
        if key in pending:
            notes.append(f"{key}: {name} slack {slack:+.1f} ps, listed in signoff/pending")
        else:
            failures.append(f"{slack_path.name}: {name} slack {slack:+.1f} ps")


def check_port_delays(level_dir, stage, pending, failures, notes):
    """Port budgets counted from the reference pins' own arrivals, with the
    setup and hold slack of the output ports at each corner."""
    level = level_dir.name
    path = level_dir / "reports" / f"{stage}_port_delays.rpt"
    key = f"{level}_port_delays"
    if not path.exists() and key in pending:
        notes.append(f"{key}: {path.name} is missing, listed in signoff/pending")
        return
    lines = read_lines(path, failures)
    if lines is None:
        return
    count = None
    inputs = None
    slacks = {}
    for line in lines:
        text = line.strip()
        if not text or re.fullmatch(r"clock\s+corner\s+early\s+late\s+reference pin", text):
            continue
        if re.fullmatch(r"\S+\s+\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+\S+", text):
            continue
        match = re.fullmatch(r"output ports converted: (\d+)", text)
        if match and count is None:
            count = int(match.group(1))
            continue
        match = re.fullmatch(r"input ports converted: (\d+)", text)
        if match and inputs is None:
            inputs = int(match.group(1))
            continue
        match = re.fullmatch(r"worst output (setup|hold) slack at (\w+): (-?[0-9.]+)", text)
        if match and (match.group(1), match.group(2)) not in slacks:
            slacks[(match.group(1), match.group(2))] = float(match.group(3))
            continue
        failures.append(f"{path.name}: line not understood: {line}")
    if count is None:
        failures.append(f"{path.name}: no line with the count of converted output ports")
        return
    if inputs is None:
        failures.append(f"{path.name}: no line with the count of converted input ports")
        return
    if count == 0:
        failures.append(f"{path.name}: no output budget with a reference pin after the tree")
        return
    for name in ("setup", "hold"):
        if not any(kind == name for kind, _ in slacks):
            failures.append(f"{path.name}: no output {name} slack")
    for (name, corner), slack in sorted(slacks.items()):
        if slack >= 0:
            continue
        key = f"{level}_{name}"
        if key in pending:
            notes.append(f"{key}: output {name} slack {slack:+.1f} ps at {corner}, listed in signoff/pending")
        else:
            failures.append(f"{path.name}: output {name} slack {slack:+.1f} ps at {corner}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level_dir", help="build folder of one level, holding its reports")
    parser.add_argument("--placed", default="place", metavar="STAGE",
                        help="stage whose reports judge the placement (default place)")
    parser.add_argument("--routed", metavar="STAGE",
                        help="also judge router markers and slack after the repair on extracted parasitics, "
                             "from the reports of STAGE (eco, or patch for the detector's ECO)")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items, one key a line")
    arguments = parser.parse_args()
    level_dir = Path(arguments.level_dir)
    reports = level_dir / "reports"

    failures = []
    notes = []
    placed = arguments.placed
    check_setup(reports / f"{placed}_check_setup.rpt", failures)
    check_sdc_log(level_dir / f"{placed}.sdc.log", failures)
    check_macros(reports / f"{placed}_macros.rpt", failures)
    check_supply(reports / f"{placed}_supply.rpt", failures)
    if arguments.routed:
        pending = read_pending(Path(arguments.pending), failures)
        check_routed(level_dir, arguments.routed, pending, failures, notes)
        check_port_delays(level_dir, arguments.routed, pending, failures, notes)

    for note in notes:
        print(f"PENDING: {note}")

    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    if failures:
        print(f"FAIL: {level_dir.name}: {len(failures)} faults in its reports")
        return 1
    scope = "placement and routing" if arguments.routed else "placement"
    print(f"PASS: {level_dir.name}: reports after {scope} as required")
    return 0


if __name__ == "__main__":
    sys.exit(main())
