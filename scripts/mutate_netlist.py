#!/usr/bin/env python3
# ============================================================================
# mutate_netlist.py
# Copy of a netlist with one gate changed
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--into", required=True)
    parser.add_argument("--index", type=int, default=0)
    args = parser.parse_args()

    # The two cells must have the same pins, so that only the function moves
    instance = re.compile(r"^(\s*)%s\s+(\\\S+|\S+)\s*\(" % re.escape(args.cell))
    seen = 0
    changed = None
    lines = []
    with open(args.netlist) as source:
        for line in source:
            match = instance.match(line)
            if match and changed is None:
                if seen == args.index:
                    changed = match.group(2)
                    line = match.group(1) + args.into + line[match.end(1) + len(args.cell):]
                seen += 1
            lines.append(line)
    if changed is None:
        sys.exit(f"mutate_netlist: {args.netlist} has {seen} instances of {args.cell}, none at index {args.index}")

    with open(args.output, "w") as target:
        target.writelines(lines)
    print(f"{args.output}: {changed} changed from {args.cell} to {args.into}")


if __name__ == "__main__":
    main()
