#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state check of the top's control outputs after reset
# ============================================================================

# SIMULATE is the four-state simulator command (from the Makefile, which takes
# it from tools/tools.mk). Every seed must print XCHECK PASS and exit 0.

set -uo pipefail
cd "$(dirname "$0")/.."
out=${OUT_DIR:-build/xcheck}
seeds=${SEEDS:-1 2 3}
kit=${KIT_DIR:-/opt/orfs/flow/platforms/asap7}
if [ -z "${SIMULATE:-}" ]; then
    echo "FAIL  no simulator command given (SIMULATE)"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# The RTL of the top with the SRAM models and the kit's clock gate model. A
# file named by REPLACE takes the place of the design file of the same name,
# so that the check can be seen to fail on a broken copy.
python3 -c '
import json
print("\n".join(json.load(open("designs/prach_top.json"))["files"]))' > "$out/design.f" || exit 1
if [ -n "${REPLACE:-}" ]; then
    grep -q "/$(basename "$REPLACE")\$" "$out/design.f" || { echo "FAIL  REPLACE names no design file ($REPLACE)"; exit 1; }
    sed -i "s|^.*/$(basename "$REPLACE")\$|$REPLACE|" "$out/design.f"
fi
{
    cat "$out/design.f"
    ls tb/models/*.sv
    echo "$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo tests/xcheck/xcheck_tb.sv
} > "$out/files.f"

failed=0
for seed in $seeds; do
    $SIMULATE -f "$out/files.f" --top xcheck_tb --seed "$seed" > "$out/seed_$seed.log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$out/seed_$seed.log"; then
        echo "PASS  seed $seed: $(grep '^XCHECK PASS' "$out/seed_$seed.log")"
    else
        echo "FAIL  seed $seed, exit $status (log in $out/seed_$seed.log)"
        grep -E '^XCHECK|unknown|missing' "$out/seed_$seed.log" | head -5
        failed=1
    fi
done
exit $failed
