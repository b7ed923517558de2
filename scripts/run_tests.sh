#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Every check of the continuous integration, with a tally
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD_ROOT:-build}
jobs=${JOBS:-2}
cores=${CORES:-$(nproc)}
log_dir=$build/tests
rm -rf "$log_dir"
mkdir -p "$log_dir"
started=$SECONDS

# One check: its log, its exit status and its time in seconds
step() {
    local name=$1
    shift
    local begin=$SECONDS
    echo "=== $name: $*"
    "$@" > "$log_dir/$name.log" 2>&1
    local status=$?
    echo "$status $((SECONDS - begin))" > "$log_dir/$name.status"
    if [ "$status" -eq 0 ]; then echo "done  $name ($((SECONDS - begin)) s)"; else echo "done  $name, failed ($((SECONDS - begin)) s)"; fi
}

# A check that can't run is written as a failure with its reason
cannot_run() {
    local name=$1
    shift
    echo "$*" > "$log_dir/$name.log"
    echo "1 0" > "$log_dir/$name.status"
    echo "done  $name, failed: $*"
}

# Coverage of lines and branches runs at every level since RTL freeze. The
# top's draw of mutants covers every module, so the partitions run the bench
# and coverage alone.
checks_of() {
    if [ "$1" = prach_top ]; then echo lock,design,bench,coverage,mutants; else echo lock,design,bench,coverage; fi
}
bench() {
    signoff run "signoff/$1.toml" -j "$2" --only "$(checks_of "$1")" --out "$build/signoff/bench_$1"
}

# The checks run in three lanes side by side, since none reads another's
# output: the top's bench with its mutants, which is the longest single
# check; the model, the partitions' benches, the answer runs and the unit
# tests; and the layouts. A lane's steps run in order.
sim_cores=$(( cores / 3 > 1 ? cores / 3 : 1 ))

lane_top() {
    step bench_prach_top bench prach_top "$sim_cores"
}

lane_units() {
    step model bash scripts/check_model.sh
    step bench_prach_slice bench prach_slice "$sim_cores"
    step bench_prach_detector bench prach_detector "$sim_cores"
    step answer_runs make --no-print-directory answer-runs THREADS="$sim_cores"
    step unit_tests make --no-print-directory unit-tests THREADS="$sim_cores"
    step xcheck make --no-print-directory xcheck
    step xcheck_bad make --no-print-directory xcheck-bad
}

# The layouts of every level from their RTL, and the start of the [frozen]
# tables, rebuilt from this repository's history (release 1.3's partitions
# and release 1.0's top), with the early sign-off run, the project's layout
# checks, the routed verdicts, the spare islands, the equivalence proofs,
# the scan shift and the lists of ungated port registers; then flat timing
# of the top with the partitions' parasitics. A checkout without the release
# commits can't build the start, and that fails.
lane_layout() {
    local commit missing=""
    for commit in $(make --no-print-directory -s -f Makefile print-start-commits); do
        git cat-file -e "$commit^{commit}" 2>/dev/null || missing="$missing $commit"
    done
    if [ -n "$missing" ]; then
        cannot_run flow "commits$missing (releases 1.3 and 1.0) are not all in this checkout's history, so the start of the frozen tables can't be built: fetch the whole history"
        cannot_run flat_timing "no layouts to time (see flow)"
    else
        step flow make -j"$jobs" ci
        step flat_timing make flat-timing
    fi
}

lane_top & top_lane=$!
lane_units & units_lane=$!
lane_layout & layout_lane=$!
wait "$top_lane" "$units_lane" "$layout_lane"

# Tally in a fixed order, with each check's last lines
passed=0
failed=0
for name in model bench_prach_top bench_prach_slice bench_prach_detector answer_runs unit_tests xcheck xcheck_bad flow flat_timing; do
    if [ -f "$log_dir/$name.status" ]; then
        read -r status seconds < "$log_dir/$name.status"
    else
        status=missing
        seconds=0
    fi
    echo "------------------------------------------------------------------------------"
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (exit $status, $seconds s, log in $log_dir/$name.log)"
    fi
    tail -n 15 "$log_dir/$name.log" 2>/dev/null
done

echo "$passed passed, $failed failed, $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
