#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Every check of the continuous integration, with a tally
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD_ROOT:-build}
jobs=${JOBS:-2}
mkdir -p "$build/tests"
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$build/tests/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (log in $build/tests/$name.log)"
    fi
    tail -n 15 "$build/tests/$name.log"
}

# Coverage of lines and branches runs at every level since RTL freeze. The
# top's draw of mutants covers every module, so the partitions run the bench
# and coverage alone.
checks_of() {
    if [ "$1" = prach_top ]; then echo lock,design,bench,coverage,mutants; else echo lock,design,bench,coverage; fi
}

# Model and cases
step model bash scripts/check_model.sh

# Testbench and coverage at every level, by the sign-off command
for level in prach_top prach_slice prach_detector; do
    step "bench_$level" signoff run "signoff/$level.toml" --only "$(checks_of "$level")" --out "$build/signoff/bench_$level"
done

# Answer fault runs and answer waits, outside the sign-off command's bench
step answer_runs env THREADS="$(nproc)" bash scripts/answer_runs.sh

# The layouts: release 1.0's, rebuilt from this repository's history, and
# the detector's patch on them, with the early sign-off run, the project's
# layout checks, the routed verdicts, the equivalence proofs and the scan
# shift; then flat timing of the top with the partitions' parasitics. A
# checkout without the release commit can't build them, which is printed as
# a skip, and make signoff runs them.
base_commit=$(make --no-print-directory -s -f Makefile print-base-commit)
if git cat-file -e "$base_commit^{commit}" 2>/dev/null; then
    step flow make -j"$jobs" ci
    step flat_timing make flat-timing
else
    echo "SKIP  flow, flat_timing: commit $base_commit (release 1.0) is not in this checkout's history; make signoff builds and checks the layouts"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
