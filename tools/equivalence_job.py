#!/usr/bin/env python3
# ============================================================================
# equivalence_job.py
# Job file and verdict of an eqcheck proof
# ============================================================================

import argparse
import json
import os
import re
import sys

# Findings of gatesyn ref that leave values of the reference open
OPEN_VALUE_FINDINGS = ("x", "undriven", "full_case", "parallel_case")

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(message):
    sys.exit(f"equivalence: {message}")


# eqcheck refuses symbolic links and inputs in its own folder, so every path
# is resolved and must lie at least one folder below the level folder
def inside(level_dir, path):
    real = os.path.realpath(path)
    if not os.path.exists(real):
        fail(f"{path} does not exist")
    relative = os.path.relpath(real, level_dir)
    if relative.startswith("..") or os.sep not in relative:
        fail(f"{path} is not in a folder below {level_dir}")
    return relative


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    level_dir = os.path.realpath(args.level_dir)
    with open(args.design) as design_file:
        clocks = [clock["port"] for clock in json.load(design_file)["clocks"]]
    if not clocks:
        fail(f"{args.design} names no clock")

    with open(args.findings) as findings_file:
        kinds = {line.split()[0] for line in findings_file if line.strip()}
    if "stop" in kinds:
        fail(f"{args.findings}: no reference was written")
    golden_x = "dont_care" if kinds & set(OPEN_VALUE_FINDINGS) else "free"

    boxes = inside(level_dir, args.reference + ".boxes")
    reference = inside(level_dir, args.reference)
    netlist = inside(level_dir, args.netlist)
    hints = inside(level_dir, args.hints)
    # A folder of synthesis stages alone (release 1.0's top) has no hints.lec
    needs = []
    hints_file_path = os.path.join(args.hints, "hints.lec")
    if os.path.exists(hints_file_path):
        with open(hints_file_path) as hints_file:
            for line in hints_file:
                if line.startswith("# the job needs "):
                    needs.append(line[len("# the job needs "):].strip())
    report = os.path.relpath(os.path.realpath(args.report), level_dir)
    log = os.path.relpath(os.path.realpath(args.log), level_dir)

    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if args.scan:
        lines.append("constants: {scan_en: 0}")
    lines += needs
    lines += [
        f"hints: {quoted([hints])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: {report}",
        f"log_file: {log}",
    ]
    print("\n".join(lines))


def count_cells(netlist):
    logic = physical = 0
    with open(netlist) as netlist_file:
        for line in netlist_file:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            if match.group(1).startswith(PHYSICAL_ONLY):
                physical += 1
            else:
                logic += 1
    return logic, physical


def judge(args):
    with open(args.exit_code) as code_file:
        exit_code = int(code_file.read().strip())
    try:
        with open(args.report) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        fail(f"no report from the proof ({error}), exit {exit_code}")
    verdict = report.get("verdict", "")
    claim = report.get("claim", "") or report.get("why", "")
    seconds = report.get("resources", {}).get("wall_s") or 0.0
    logic, physical = count_cells(args.netlist)
    summary = f"{args.name}: {verdict}, exit {exit_code}, {logic} cells, {seconds:.1f} s"

    if args.expect == "difference":
        if exit_code != 1 or verdict == "EQUIVALENT":
            fail(f"{summary}: a difference was expected")
        print(f"{summary}: the difference was found, as expected")
        return

    if exit_code != 0 or verdict != "EQUIVALENT":
        fail(f"{summary}: {claim}")

    # Only cells without logic may be dropped from the netlist
    dropped = re.search(r"instances dropped: (\d+) in the golden, (\d+) in the candidate", claim)
    golden_dropped, candidate_dropped = (int(dropped.group(1)), int(dropped.group(2))) if dropped else (0, 0)
    if golden_dropped or candidate_dropped != physical:
        fail(f"{summary}: {candidate_dropped} instances dropped, but the netlist has {physical} fill and tap cells")
    print(f"{summary}, {physical} fill and tap cells dropped")
    print(f"claim: {claim}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--level-dir", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--design", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--findings", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--hints", required=True)
    job.add_argument("--report", required=True)
    job.add_argument("--log", required=True)
    job.add_argument("--libs", nargs="+", required=True)
    job.add_argument("--scan", action="store_true")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--wall", type=int, default=3600)

    verdict = commands.add_parser("verdict")
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--netlist", required=True)
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--exit-code", required=True)
    verdict.add_argument("--expect", choices=("proof", "difference"), default="proof")

    args = parser.parse_args()
    if args.command == "job":
        write_job(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
