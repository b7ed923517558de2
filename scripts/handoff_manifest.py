#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Manifest of the hand-off views
# ============================================================================

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

KINDS = {
    "gds": "layout stream",
    "lef": "abstract",
    "lib": "timing view",
    "netlist": "final netlist",
    "spef": "extracted parasitics",
    "sdc": "constraints",
}

NOTES = [
    "The top's stream holds the partitions' layouts. Each partition's stream is also given alone.",
    "Each abstract blocks every layer that its level uses over the whole area and gives the signal and supply "
    "pins on top of that blockage. The top's abstract blocks M1 to M9.",
    "Timing views were written in one session for each corner from the functional constraints without their "
    "set_driving_cell lines. Corners: slow is SS, typical is TT and fast is FF of the cell libraries. "
    "The SRAM macros have a typical view only, used at every corner with a 10% derate.",
    "The top's timing view contains the partitions, through their timing views of the same corner. "
    "Every arc from a clock includes the level's clock tree, so the views are timed with propagated clocks.",
    "Constraints were written from each level's final database and extraction at the slow corner. "
    "Port budgets name the reference register that the sign-off helper picked there.",
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


# The kit's extraction rules hold one model for each entry of DensityRate
def extraction_models(rules_path):
    with open(rules_path) as stream:
        for line in stream:
            match = re.match(r"DensityRate\s+(\d+)", line)
            if match:
                return int(match.group(1))
    raise RuntimeError(f"no DensityRate line in {rules_path}")


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.stat(path).st_mtime, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S UTC")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--databases", nargs="+", required=True)
    parser.add_argument("--rc-rules", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--logs", nargs="*", default=[])
    arguments = parser.parse_args()

    # Inputs
    faults = []
    for name in arguments.files:
        path = os.path.join(arguments.dir, name)
        if not os.path.isfile(path):
            faults.append(f"missing: {path}")
        elif os.path.getsize(path) == 0:
            faults.append(f"empty: {path}")
    for database in arguments.databases:
        for path in (database, database.replace(".odb", ".hash")):
            if not os.path.isfile(path):
                faults.append(f"missing: {path}")
    for log in arguments.logs:
        if not os.path.isfile(log):
            faults.append(f"missing: {log}")
    models = extraction_models(arguments.rc_rules)
    if models != 1:
        faults.append(f"{arguments.rc_rules} holds {models} extraction models, but one extraction is written per level")
    if faults:
        for fault in faults:
            print(f"ERROR: {fault}")
        return 1

    # Provenance
    revision = git("rev-parse", "HEAD")
    described = git("describe", "--always", "--dirty")
    changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
    tree = f"dirty, {len(changed)} tracked files changed" if changed else "clean"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    build = os.path.realpath(os.path.dirname(os.path.dirname(os.path.realpath(arguments.databases[0]))))

    lines = [
        "# Hand-off views of prach_top",
        f"commit      {revision} ({described})",
        f"tree        {tree}",
        f"build       {build}",
        f"written     {written}",
        "",
        "# Final databases",
    ]
    for database in arguments.databases:
        with open(database.replace(".odb", ".hash")) as stream:
            stage_hash = stream.read().split()[0]
        lines.append(f"{os.path.realpath(database):<60}  {stamp(database)}  inputs {stage_hash}")

    lines += ["", "# Notes"]
    lines += [f"- {note}" for note in NOTES]
    lines.append(f"- The kit's extraction rules ({arguments.rc_rules}) hold one model, so every corner reads the "
                 "same parasitics and one SPEF is written for each level.")

    # Warnings of the sessions that wrote views here, each once
    warnings = {}
    for log in arguments.logs:
        with open(log) as stream:
            for line in stream:
                if re.match(r"\[(WARNING|ERROR) ", line):
                    text = line.strip()
                    text = text if len(text) <= 160 else text[:157] + "..."
                    warnings.setdefault(text, []).append(os.path.relpath(log, arguments.dir))
    lines += ["", "# Warnings of the sessions that wrote views here"]
    lines += [f"- {text} ({', '.join(sorted(set(logs)))})" for text, logs in warnings.items()] or ["- none"]

    lines += ["", "# Files (sha256sum -c manifest.txt, run in this folder, checks them)"]
    for name in arguments.files:
        path = os.path.join(arguments.dir, name)
        lines.append(f"{sha256(path)}  {name}")

    lines += ["", "# Sizes"]
    for name in arguments.files:
        path = os.path.join(arguments.dir, name)
        kind = KINDS.get(name.split("/")[0], "")
        lines.append(f"{name:<36} {os.path.getsize(path):>12,d}  {kind}")

    manifest = os.path.join(arguments.dir, "manifest.txt")
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"wrote {manifest}: {len(arguments.files)} files, tree {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
