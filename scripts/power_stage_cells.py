#!/usr/bin/env python3
# ============================================================================
# power_stage_cells.py
# Final cells, output nets and synthesis names
# ============================================================================

"""List each cell of the final netlist with its output nets for a stage reading."""

import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from power_breakdown import read_netlist  # noqa: E402
from power_breakdown_cells import read_liberty  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="final netlist of the sign-off run")
    parser.add_argument("--synthesis", required=True, help="netlist that synthesis wrote")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, final = read_netlist(args.final, args.top)
    _, synthesis = read_netlist(args.synthesis, args.top)
    wanted = {cell for cell, _ in final.values()}
    liberty = {}
    for path in args.liberty:
        liberty.update(read_liberty(path, wanted))

    rows = 0
    with open(args.out, "w") as out:
        out.write("instance\tcell\tsynthesis\tpin\tnet\n")
        for name, (cell, pins) in sorted(final.items()):
            entry = liberty.get(cell)
            if entry is None:
                continue
            made = "1" if name in synthesis else "0"
            outputs = [(pin, nets[0]) for pin, nets in pins.items()
                       if entry["pins"].get(pin, {}).get("direction") == "output" and nets]
            for pin, net in outputs or [("-", "-")]:
                out.write(f"{name}\t{cell}\t{made}\t{pin}\t{net}\n")
                rows += 1
    if not rows:
        sys.exit(f"{args.final}: no cells with Liberty")
    print(f"{len(final)} final cells, {sum(1 for name in final if name in synthesis)} "
          f"of them from synthesis, {rows} rows in {args.out}")


if __name__ == "__main__":
    main()
