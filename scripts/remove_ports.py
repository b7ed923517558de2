#!/usr/bin/env python3
# ============================================================================
# remove_ports.py
# Copy of a flat netlist without some top-level outputs
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Top module
    start = re.search(r"^module\s+%s\s*\(" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        sys.exit(f"remove_ports: module {args.top} has no end")
    header_end = text.find(");", start.end())
    header = text[start.end():header_end]
    body = text[header_end:end]

    for port in args.port:
        # Port list of the header
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {args.top}")
        names.remove(port)
        header = "\n    " + ",\n    ".join(name for name in names if name)

        # The declaration becomes a wire, so that its drivers and loads stay
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared as an output of {args.top}")

    with open(args.output, "w") as target:
        target.write(text[:start.end()] + header + body + text[end:])
    print(f"{args.output}: {', '.join(args.port)} removed from {args.top}")


if __name__ == "__main__":
    main()
