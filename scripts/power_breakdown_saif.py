#!/usr/bin/env python3
# ============================================================================
# power_breakdown_saif.py
# Cut a simulator SAIF to its dump window
# ============================================================================

"""Cut a SAIF to the window between $dumpvars and the end of the run."""

import argparse
import re
import sys

DURATION = re.compile(r"^\(DURATION\s+(\d+)\)")
TIMESCALE = re.compile(r"^\(TIMESCALE\s+1\s*(ps|ns)\)")
COUNTS = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")
WINDOW = re.compile(r"^IDLE window (from|to) ([0-9.]+) ns")


def read_window(log):
    times = {}
    with open(log) as text:
        for line in text:
            match = WINDOW.match(line)
            if match:
                times[match.group(1)] = float(match.group(2))
    if set(times) != {"from", "to"}:
        sys.exit(f"{log}: no IDLE window lines")
    return times["from"], times["to"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the bench run")
    parser.add_argument("saif")
    parser.add_argument("out")
    args = parser.parse_args()

    # The simulator counts toggles from $dumpvars on, but writes the whole run
    # as DURATION and books the time before $dumpvars as T0. It also gives one
    # toggle to a net that is high at $dumpvars, which is taken back only
    # where it is certain: on nets that stay high through the window.
    start_ns, end_ns = read_window(args.log)
    unit_ps = None
    offset = window = None
    nets = fixed = 0
    with open(args.saif) as source, open(args.out, "w") as out:
        for line in source:
            match = TIMESCALE.match(line)
            if match:
                unit_ps = 1 if match.group(1) == "ps" else 1000
            match = DURATION.match(line)
            if match:
                if unit_ps is None:
                    sys.exit(f"{args.saif}: DURATION before a TIMESCALE of 1 ps or 1 ns")
                duration = int(match.group(1))
                window = round((end_ns - start_ns) * 1000 / unit_ps)
                offset = duration - window
                if abs(duration - round(end_ns * 1000 / unit_ps)) > 1 or offset < 0:
                    sys.exit(f"{args.saif}: DURATION {duration} does not end at {end_ns} ns")
                out.write(f"(DURATION {window})\n")
                continue
            match = COUNTS.search(line)
            if match:
                if window is None:
                    sys.exit(f"{args.saif}: net counts before DURATION")
                t0, t1, tz, tx, tb, tc = (int(value) for value in match.groups())
                if t0 < offset or t1 > window or tz or tx or tb:
                    sys.exit(f"{args.saif}: counts outside the window: {line.strip()}")
                t0 -= offset
                if t1 == window and tc == 1:
                    tc = 0
                    fixed += 1
                nets += 1
                line = line[:match.start()] + \
                    f"(T0 {t0}) (T1 {t1}) (TZ 0) (TX 0) (TB 0) (TC {tc})" + line[match.end():]
            out.write(line)
    if not nets:
        sys.exit(f"{args.saif}: no nets")
    print(f"{nets} nets, window {start_ns:.3f} to {end_ns:.3f} ns, "
          f"start toggle taken from {fixed} nets that stay high")


if __name__ == "__main__":
    main()
