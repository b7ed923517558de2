#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# SLVT share of the standard cells of one level
# ============================================================================

import argparse
import re
import sys

LIMIT_PERCENT = 28.0

NETLIST_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+(\w+_ASAP7_75t_(R|L|SL))\b")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def count_flavours(path):
    pattern = DEF_CELL if path.endswith(".def") else NETLIST_CELL
    counts = {"R": 0, "L": 0, "SL": 0}
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and not match.group(1).startswith(PHYSICAL_ONLY):
                counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="mapped Verilog netlist or placed DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    arguments = parser.parse_args()

    try:
        counts = count_flavours(arguments.design)
    except OSError as error:
        print(f"FAIL: cannot read {arguments.design}: {error}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL: no ASAP7 standard cell found in {arguments.design}")
        return 2

    share = 100.0 * counts["SL"] / total
    print(f"cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({share:.1f}%)")
    if share > arguments.limit:
        print(f"FAIL: SLVT share {share:.1f}% is above {arguments.limit:.0f}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}% is at most {arguments.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
