#!/usr/bin/env python3
# ============================================================================
# power_target.py
# Total of a power breakdown against its target
# ============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--json", required=True, help="breakdown of one level and case")
parser.add_argument("--max-mw", type=float, required=True)
parser.add_argument("--label", required=True)
args = parser.parse_args()

try:
    with open(args.json) as breakdown_file:
        total = float(json.load(breakdown_file)["total_mw"])
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"FAIL  {args.label}: no total in {args.json} ({error})")
    sys.exit(1)

if total <= args.max_mw:
    print(f"PASS  {args.label}: {total:.2f} mW, at most {args.max_mw:g} mW")
    sys.exit(0)
print(f"FAIL  {args.label}: {total:.2f} mW, over {args.max_mw:g} mW")
sys.exit(1)
