#!/usr/bin/env bash
# ============================================================================
# answer_runs.sh
# Answer fault runs and answer waits of the top-level bench
# ============================================================================

# The bench is built with ANSWER_FAULTS, which adds the runs stream_stop,
# cancel_stop, late_return and overflow and the answer-wait figures. Those
# read and force the detector's ports inside the design, so the sign-off
# command's bench leaves them out and this script runs them: every entry of
# the top's design description, then the four fault runs. RTL_DIR names
# another RTL folder (for a run on the RTL of an earlier release).

set -uo pipefail
cd "$(dirname "$0")/.."
out=${OUT_DIR:-build/answer_runs}
rtl_dir=${RTL_DIR:-rtl}
threads=${THREADS:-4}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ -z "${VERILATE:-}" ]; then
    echo "FAIL  no simulator command given (VERILATE)"
    exit 1
fi
mkdir -p "$out"

read -r -a files < <(python3 -c '
import json, sys
bench = json.load(open("designs/prach_top.json"))["bench"]
print(" ".join(bench["files"]))')
read -r -a design < <(python3 -c '
import json
print(" ".join(json.load(open("designs/prach_top.json"))["files"]))')
read -r -a entries < <(python3 -c '
import json
print(" ".join(json.load(open("designs/prach_top.json"))["bench"]["plusargs"]))')
entries+=("+test=stream_stop" "+test=cancel_stop" "+test=late_return" "+test=overflow")

# The design's RTL from RTL_DIR, the SRAM models, the bench's own files
sources=(tb/models/*.sv)
for file in "${design[@]}"; do
    sources+=("$rtl_dir/${file#rtl/}")
done
for file in "${files[@]}"; do
    case " ${design[*]} ${sources[*]} " in *" $file "*) ;; *) sources+=("$file") ;; esac
done

if ! $VERILATE --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -DANSWER_FAULTS +incdir+tb \
        --top-module prach_tb -Mdir "$out/obj" "${sources[@]}" -v "$stdcell" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL  the bench with the answer runs did not build (log in $out/build.log)"
    exit 1
fi

# Runs go side by side, THREADS at a time, and are judged in order
run_entry() {
    local name=${1#+test=}
    timeout 600 "$out/obj/Vprach_tb" "$1" +period_ns=0.678 > "$out/${name//,/_}.log" 2>&1
    echo $? > "$out/${name//,/_}.status"
}
for entry in "${entries[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        wait -n
    done
    run_entry "$entry" &
done
wait

failed=0
stream_wait=0
cancel_wait=0
for entry in "${entries[@]}"; do
    name=${entry#+test=}
    log="$out/${name//,/_}.log"
    status=$(cat "$out/${name//,/_}.status" 2>/dev/null || echo missing)
    if [ "$status" = 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "PASS  $name"
    else
        echo "FAIL  $name (exit $status, log in $log)"
        grep -m 3 "BENCH FAIL" "$log"
        failed=1
    fi
    for figure in stream cancel; do
        value=$(sed -n "s/^FIGURE longest_${figure}_wait \([0-9]*\)$/\1/p" "$log" | tail -n 1)
        if [ -n "$value" ]; then
            if [ "$figure" = stream ] && [ "$value" -gt "$stream_wait" ]; then stream_wait=$value; fi
            if [ "$figure" = cancel ] && [ "$value" -gt "$cancel_wait" ]; then cancel_wait=$value; fi
        fi
    done
done

echo "longest legal waits: STREAM $stream_wait cycles, CANCEL $cancel_wait cycles"
if [ "$stream_wait" -eq 0 ] || [ "$cancel_wait" -eq 0 ]; then
    echo "FAIL  no answer wait was measured"
    failed=1
fi
exit $failed
