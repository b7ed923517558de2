#!/usr/bin/env bash
# ============================================================================
# unit_tests.sh
# Unit tests of the RTL, built and run one by one
# ============================================================================

# VERILATE is the simulator command that takes Verilator's options (from the
# Makefile, which takes it from tools/tools.mk).

set -uo pipefail
cd "$(dirname "$0")/.."
out=${OUT_DIR:-build/unit_tests}
threads=${THREADS:-4}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ -z "${VERILATE:-}" ]; then
    echo "FAIL  no simulator command given (VERILATE)"
    exit 1
fi
mkdir -p "$out"

read -r -a design < <(python3 -c '
import json
print(" ".join(json.load(open("designs/prach_top.json"))["files"]))')

# A file named by REPLACE takes the place of the design file of the same
# name, and ONLY picks tests by name, so that a test can be seen to fail on a
# broken copy of a unit.
if [ -n "${REPLACE:-}" ]; then
    replaced=0
    for i in "${!design[@]}"; do
        if [ "$(basename "${design[$i]}")" = "$(basename "$REPLACE")" ]; then
            design[i]=$REPLACE
            replaced=1
        fi
    done
    [ "$replaced" = 1 ] || { echo "FAIL  REPLACE names no design file ($REPLACE)"; exit 1; }
fi

# Reference vectors
python3 tests/unit/lane_ref.py "$out/lane_vectors" > "$out/lane_ref.log" 2>&1 || { echo "FAIL  lane_ref.py (log in $out/lane_ref.log)"; exit 1; }
python3 tests/unit/det_ref.py "$out/det_case" > "$out/det_ref.log" 2>&1 || { echo "FAIL  det_ref.py (log in $out/det_ref.log)"; exit 1; }

# Test, plusargs and the line that a passing run prints
tests=(
    "lane_tb|+vectors=$out/lane_vectors|lane_tb: [0-9]* passed, 0 failed"
    "ring_tb||ring_tb: [0-9]* passed, 0 failed"
    "slice_profile_tb||slice_profile_tb PASSED"
    "slice_ingress_tb||[0-9]* passed, 0 failed"
    "det_tb|+case=$out/det_case|[0-9]* passed, 0 failed"
    "sram_gate_tb||sram_gate_tb: [0-9]* passed, 0 failed"
)

failed=0
ran=0
for entry in "${tests[@]}"; do
    IFS='|' read -r name plusargs pass_line <<< "$entry"
    if [ -n "${ONLY:-}" ] && [[ " $ONLY " != *" $name "* ]]; then
        continue
    fi
    ran=$((ran + 1))
    if ! $VERILATE --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            --top-module "$name" -Mdir "$out/$name" tb/models/*.sv "${design[@]}" "tests/unit/$name.sv" -v "$stdcell" \
            > "$out/$name.build.log" 2>&1; then
        echo "FAIL  $name did not build (log in $out/$name.build.log)"
        failed=1
        continue
    fi
    # shellcheck disable=SC2086
    timeout 600 "$out/$name/V$name" $plusargs > "$out/$name.log" 2>&1
    status=$?
    result=$(grep -m 1 "$pass_line\$" "$out/$name.log")
    if [ "$status" = 0 ] && [ -n "$result" ]; then
        echo "PASS  $name: $result"
    else
        echo "FAIL  $name (exit $status, log in $out/$name.log)"
        tail -n 3 "$out/$name.log"
        failed=1
    fi
done
# The scan ports' clocks in the constraints, read without a simulator.
# SDC_DIR names another folder of constraints.
if [ -z "${ONLY:-}" ] || [[ " $ONLY " == *" scan_port_clocks "* ]]; then
    ran=$((ran + 1))
    if python3 tests/unit/scan_port_clocks.py --sdc-dir "${SDC_DIR:-constraints}" > "$out/scan_port_clocks.log" 2>&1; then
        echo "PASS  scan_port_clocks: $(tail -n 1 "$out/scan_port_clocks.log")"
    else
        echo "FAIL  scan_port_clocks (log in $out/scan_port_clocks.log)"
        tail -n 3 "$out/scan_port_clocks.log"
        failed=1
    fi
fi

if [ "$ran" = 0 ]; then
    echo "FAIL  no test is named $ONLY"
    exit 1
fi
exit $failed
