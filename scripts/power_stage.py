#!/usr/bin/env python3
# ============================================================================
# power_stage.py
# Power of one layout stage by group, with its annotation
# ============================================================================

"""Check the annotation of a stage's power session and group its power."""

import argparse
import collections
import json
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from power_breakdown import breakdown, format_mw, rst_table, write_tables  # noqa: E402

ORIGINS = ("user", "clock", "propagated", "constant")
SHOWN = ("sram", "clock", "register", "logic", "port")
NOTES = {
    "place": "estimate: wires estimated from placement, ideal clock with no tree",
    "cts": "estimate: wires estimated from placement, clock tree included",
    "final": "wires from the sign-off run's TT extraction",
}


# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

def read_origins(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["pin", "kind", "in_final", "direction", "origin", "source"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}: unparsed line {line.strip()}")
            rows.append(fields)
    if not rows:
        sys.exit(f"{path}: no pins")
    return rows


def annotation(rows, stage):
    """Pin counts by source of activity, and the faults that fail the run."""
    counts = collections.Counter()
    faults = []
    stage_only = collections.defaultdict(set)
    estimated_cells = set()
    for pin, kind, in_final, direction, origin, source in rows:
        instance = pin.rsplit("/", 1)[0]
        if origin not in ORIGINS:
            faults.append(f"{pin} has activity of origin '{origin}'")
            continue
        if in_final == "0":
            stage_only[kind].add(instance)
        if origin == "user":
            counts["annotated"] += 1
        elif origin == "clock":
            counts["clock definition"] += 1
        elif origin == "constant":
            counts["constant"] += 1
        elif direction == "input" and source in ("user", "port", "clock"):
            counts["copied from an annotated driver"] += 1
        else:
            counts["propagated through cells"] += 1
            if direction == "output":
                estimated_cells.add(instance)
            if stage == "final":
                faults.append(f"{pin} is propagated through cells in the final layout")
        # Registers, macros and clock gates keep their names to the final
        # layout, so each of their pins must take its activity from there.
        if kind != "logic" and in_final == "1" and origin not in ("user", "clock"):
            faults.append(f"{pin} of a {kind} is not annotated ({origin})")
    for kind in ("register", "macro"):
        if stage_only[kind]:
            faults.append(f"{len(stage_only[kind])} {kind}s are not in the final layout, "
                          f"first {min(stage_only[kind])}")
    return counts, faults, {kind: len(names) for kind, names in stage_only.items() if names}, \
        estimated_cells


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def group_table(summary):
    rows = []
    shown = [group for group in (*SHOWN, "physical", "partition")
             if group in SHOWN or summary["groups"][group]["cells"]]
    for group in (*shown, "total"):
        if group == "total":
            values = {key: sum(summary["groups"][g][key] for g in summary["groups"])
                      for key in ("switching", "internal", "leakage", "stated", "cells")}
        else:
            values = summary["groups"][group]
        total = sum(values[key] for key in ("switching", "internal", "leakage", "stated"))
        rows.append((group, f"{values['cells']:,}", format_mw(values["switching"]),
                     format_mw(values["internal"]), format_mw(values["leakage"]),
                     format_mw(values["stated"]), format_mw(total)))
    return rst_table(("Group", "Cells", "Switching", "Internal", "Leakage", "Stated", "Total"), rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, choices=("place", "cts", "final"))
    parser.add_argument("--origins", required=True, help="origins.tsv of the stage session")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--sdc", required=True, help="an SDC with the clocks, for their ports")
    parser.add_argument("--power", required=True, help="instances.tsv of the stage session")
    parser.add_argument("--pins", required=True, help="pins.tsv of the stage session")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--figures", required=True, help="report.json of the sign-off run")
    parser.add_argument("--frequency-hz", type=float, default=1 / 0.678e-9)
    parser.add_argument("--tolerance-mw", type=float,
                        help="fail unless the total is the sign-off power_mw within this")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tables", required=True)
    args = parser.parse_args()

    rows = read_origins(args.origins)
    counts, faults, stage_only, estimated_cells = annotation(rows, args.stage)

    args.partition = None
    args.slack = None
    args.units = 10
    summary = breakdown(args)
    power = {}
    with open(args.power) as table:
        table.readline()
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = sum(float(value) for value in fields[2:5]) * 1e3
    estimated_mw = sum(power.get(name, 0.0) for name in estimated_cells)

    total = summary["total_mw"]
    reference = summary["signoff_mw"]["power_mw"]
    print(f"{args.top} at {args.stage}: {total:.4f} mW "
          f"(sign-off power_mw of the final layout {reference:.4f} mW, "
          f"difference {total - reference:+.4f} mW)")
    print(NOTES[args.stage])
    print("\n".join(group_table(summary)))
    print(f"pins: {len(rows):,}; " + ", ".join(f"{key} {value:,}" for key, value in
                                                sorted(counts.items(), key=lambda item: -item[1])))
    print("cells absent from the final layout: " + (", ".join(
        f"{kind} {count:,}" for kind, count in sorted(stage_only.items())) or "none"))
    print(f"cells with an output propagated through cells: {len(estimated_cells):,}, "
          f"drawing {estimated_mw:.4f} mW")

    summary["stage"] = args.stage
    summary["pins"] = dict(counts)
    summary["stage_only_cells"] = stage_only
    summary["estimated_cells"] = len(estimated_cells)
    summary["estimated_mw"] = estimated_mw
    summary["faults"] = faults[:100]
    with open(args.json, "w") as file:
        json.dump(summary, file, indent=1)
    with open(args.tables, "w") as file:
        write_tables(summary, file, args.units)

    if faults:
        sys.exit(f"FAIL {len(faults)} annotation faults, first: {faults[0]}")
    if args.tolerance_mw is not None:
        if abs(total - reference) > args.tolerance_mw:
            sys.exit(f"FAIL total differs from the sign-off power_mw by {total - reference:+.4f} mW "
                     f"(tolerance {args.tolerance_mw} mW)")
        print(f"total agrees with the sign-off power_mw within {args.tolerance_mw} mW")


if __name__ == "__main__":
    main()
