#!/usr/bin/env python3
# ============================================================================
# run_proofs.py
# Equivalence proofs of the mutant survivors
# ============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.realpath(__file__))))
TABLE = os.path.join(ROOT, "tests", "proofs", "mutants.toml")

KIT_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
CELL_LIBS = [
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
]
MACRO_LIBS = ["fakeram_256x64.lib", "fakeram7_256x32.lib", "fakeram7_128x64.lib", "fakeregfile_128x64.lib"]

# Findings of gatesyn ref that leave values of the reference open
OPEN_VALUE_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


class ProofError(Exception):
    pass


# A macro whose simulation model an entry names under models is read from
# that model, and its Liberty file is left out so that it is no box.
def libraries(models=()):
    modelled = {os.path.splitext(os.path.basename(path))[0] for path in models}
    macros = [name for name in MACRO_LIBS if os.path.splitext(name)[0] not in modelled]
    paths = [os.path.join(KIT_LIB, name) for name in CELL_LIBS + macros]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise ProofError(f"missing Liberty files: {', '.join(missing)}")
    return paths


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log_file:
        log_file.write(" ".join(command) + "\n")
        log_file.flush()
        result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------

# The text to replace must occur exactly once, so that a changed RTL file
# stops the proof instead of mutating the wrong place.
def mutate(source, target, old, new):
    with open(os.path.join(ROOT, source)) as source_file:
        text = source_file.read()
    count = text.count(old)
    if count != 1:
        raise ProofError(f"{source}: the text to mutate occurs {count} times, not once")
    with open(target, "w") as target_file:
        target_file.write(text.replace(old, new))


def variant_of(proof, failing):
    variant = {
        "parameters": dict(proof.get("parameters", {})),
        "constants": dict(proof.get("constants", {})),
        "mutation": proof["mutation"],
        "models": list(proof.get("models", [])),
    }
    if failing:
        change = proof["failing"]
        variant["parameters"].update(change.get("parameters", {}))
        if change.get("drop_models"):
            variant["models"] = []
        for name in change.get("drop_constants", []):
            variant["constants"].pop(name, None)
        if "mutation" in change:
            variant["mutation"] = change["mutation"]
    return variant


# ----------------------------------------------------------------------------
# One proof
# ----------------------------------------------------------------------------

def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def prove(proof, failing, build_root, threads, wall):
    name = proof["name"] + ("-failing" if failing else "")
    variant = variant_of(proof, failing)
    work = os.path.join(build_root, name)
    inputs = os.path.join(work, "in")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(os.path.join(inputs, "mutant"))
    models = variant["models"]
    libs = libraries(models)

    sources = [os.path.join(ROOT, path) for path in models + proof["files"]]
    wrapper = [os.path.join(ROOT, proof["wrapper"])] if "wrapper" in proof else []
    mutation = variant["mutation"]
    mutated_path = os.path.join(inputs, "mutant", os.path.basename(mutation["file"]))
    mutate(mutation["file"], mutated_path, mutation["old"], mutation["new"])
    mutated_sources = [mutated_path if path == mutation["file"] else os.path.join(ROOT, path)
                       for path in models + proof["files"]]
    # A property is proved by mutating the wrapper's checker instead of the RTL
    mutated_wrapper = [mutated_path] if mutation["file"] == proof.get("wrapper") else wrapper

    parameters = []
    for key, value in variant["parameters"].items():
        parameters += ["-G", f"{key}={int(value) if isinstance(value, bool) else value}"]
    lib_flags = [word for path in libs for word in ("--lib", path)]

    golden = os.path.join(inputs, "golden.v")
    findings = os.path.join(inputs, "findings.txt")
    code = run(["gatesyn", "ref", "--top", proof["top"], *lib_flags, *parameters, "--threads", str(threads),
                "--findings", findings, "-o", golden, *sources, *wrapper], os.path.join(work, "reference.log"))
    if code != 0 or not os.path.exists(golden):
        raise ProofError(f"reference not written (exit {code}), see {work}/reference.log")

    # A modelled macro's array is built from registers
    model_flags = ["--mem-max-bits", "65536"] if models else []
    candidate = os.path.join(inputs, "candidate.v")
    code = run(["gatesyn", "--top", proof["top"], *lib_flags, *parameters, *model_flags, "--threads", str(threads),
                "--registers", "keep", "--block", "--provable", "--same-polarity", "-o", candidate,
                *mutated_sources, *mutated_wrapper], os.path.join(work, "synthesis.log"))
    if code != 0 or not os.path.exists(candidate):
        raise ProofError(f"mutant netlist not written (exit {code}), see {work}/synthesis.log")

    with open(findings) as findings_file:
        kinds = {line.split()[0] for line in findings_file if line.strip()}
    if "stop" in kinds:
        raise ProofError(f"{findings}: no reference was written")
    golden_x = "dont_care" if kinds & set(OPEN_VALUE_FINDINGS) else "free"

    lines = [
        "input_paths:",
        f"  - {quoted(['in/golden.v', 'in/golden.v.boxes'])}",
        f"  - {quoted(['in/candidate.v', 'in/golden.v.boxes'])}",
        f"verilog_design1_top: '{proof['top']}'",
        f"verilog_design2_top: '{proof['top']}'",
        f"liberty_files: {quoted(libs)}",
        "mode: reset",
        "reset: {" + ", ".join(f"{port}: 0" for port in proof["resets"]) + "}",
        f"reset_cycles: {proof['reset_cycles']}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(proof['clocks'])}",
    ]
    if len(proof["clocks"]) > 1:
        lines.append("control_rule: off")
        lines.append("crossings: best_effort")
    if "unset_registers" in proof:
        lines.append(f"unset_registers: {proof['unset_registers']}")
    if variant["constants"]:
        lines.append("constants: {" + ", ".join(f"{k}: {v}" for k, v in variant["constants"].items()) + "}")
    lines += [
        f"threads: {threads}",
        f"budget_wall_s: {wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job_file:
        job_file.write("\n".join(lines) + "\n")

    start = time.time()
    code = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "eqcheck.out"), cwd=work)
    seconds = time.time() - start
    try:
        with open(os.path.join(work, "report.json")) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError):
        report = {}
    verdict = report.get("verdict", "no report")
    claim = report.get("claim", "") or report.get("why", "")
    differences = report.get("comparison", {}).get("differences", [])

    if failing:
        passed = code == 1 and verdict == "NOT-EQUIVALENT"
    else:
        passed = code == 0 and verdict == "EQUIVALENT"
    result = {
        "name": name,
        "level": proof["level"],
        "mutant": proof["mutant"],
        "expected": "difference" if failing else "proof",
        "verdict": verdict,
        "exit": code,
        "seconds": round(seconds, 1),
        "passed": passed,
        "claim": claim,
        "first_difference": differences[0] if differences else None,
    }
    with open(os.path.join(work, "result.json"), "w") as result_file:
        json.dump(result, result_file, indent=1)
    return result


def main():
    parser = argparse.ArgumentParser(description="Rerun the proofs of the mutant survivors.")
    parser.add_argument("--only", help="names of proofs, joined by commas")
    parser.add_argument("--open", action="store_true",
                        help="run the entries whose proof is still open instead of the proved ones")
    parser.add_argument("--failing", action="store_true",
                        help="run the weakened jobs, each of which must end in a difference")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutant_proofs"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, default=900)
    args = parser.parse_args()

    with open(TABLE, "rb") as table_file:
        proofs = tomllib.load(table_file)["proof"]
    if args.only:
        wanted = args.only.split(",")
        unknown = set(wanted) - {proof["name"] for proof in proofs}
        if unknown:
            sys.exit(f"unknown proofs: {', '.join(sorted(unknown))}")
        proofs = [proof for proof in proofs if proof["name"] in wanted]
    else:
        status = "open" if args.open else "proved"
        proofs = [proof for proof in proofs if proof["status"] == status]
    if args.failing:
        missing = [proof["name"] for proof in proofs if "failing" not in proof]
        if missing:
            sys.exit(f"no failing job for: {', '.join(missing)}")

    # eqcheck refuses paths through a link, and build/ may be one
    build_root = os.path.realpath(args.build)
    os.makedirs(build_root, exist_ok=True)

    failures = 0
    for proof in proofs:
        try:
            result = prove(proof, args.failing, build_root, args.threads, args.wall)
        except ProofError as error:
            failures += 1
            print(f"FAIL {proof['name']} ({proof['level']} mutant {proof['mutant']}): {error}", flush=True)
            continue
        word = "PASS" if result["passed"] else "FAIL"
        failures += not result["passed"]
        print(f"{word} {result['name']} ({result['level']} mutant {result['mutant']}): {result['verdict']}, "
              f"exit {result['exit']}, {result['seconds']} s, {result['expected']} expected", flush=True)

    passed = len(proofs) - failures
    print(f"{passed} passed, {failures} failed")
    sys.exit(1 if failures or not proofs else 0)


if __name__ == "__main__":
    main()
