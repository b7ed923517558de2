#!/usr/bin/env bash
# ============================================================================
# check_model.sh
# Model self-checks and generated files against the committed ones
# ============================================================================
#
# A failing self-check passes here only while signoff/pending lists it under
# the key model_<label with underscores>.

set -uo pipefail
cd "$(dirname "$0")/.."
out=${BUILD_ROOT:-build}/model_check
rm -rf "$out"
mkdir -p "$out/cases"
status=0

# Self-checks
python3 model/test_model.py > "$out/self_checks.log" 2>&1
grep -q '^[0-9]* passed, [0-9]* failed$' "$out/self_checks.log" || { echo "FAIL  model self-checks did not finish"; status=1; }
while read -r label; do
    key="model_$(echo "$label" | tr ' ' '_')"
    if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
        echo "OPEN  model self-check '$label' (listed as $key)"
    else
        echo "FAIL  model self-check '$label' is not listed in signoff/pending"
        status=1
    fi
done < <(sed -n 's/^FAIL  //p' "$out/self_checks.log")
for key in $(sed -n 's/^\(model_[^[:space:]]*\).*/\1/p' signoff/pending 2>/dev/null); do
    label=$(echo "${key#model_}" | tr '_' ' ')
    grep -q "^FAIL  $label\$" "$out/self_checks.log" || { echo "FAIL  $key in signoff/pending no longer fails: remove the row"; status=1; }
done

# Cases
PRACH_CASES="$out/cases" python3 model/make_cases.py > "$out/make_cases.log" 2>&1 || { echo "FAIL  case generation"; cat "$out/make_cases.log"; status=1; }
if diff -r -q -x README.rst tests/cases "$out/cases" > "$out/diff.log"; then
    echo "PASS  regenerated cases equal the committed ones"
else
    echo "FAIL  regenerated cases differ from the committed ones"
    cat "$out/diff.log"
    status=1
fi

# Interpolation table
python3 model/make_interp_table.py "$out/interp" > "$out/interp_table.log" 2>&1 || { echo "FAIL  table generation"; cat "$out/interp_table.log"; status=1; }
for file in rtl/det_interp_pkg.sv model/interp_table.py; do
    if cmp -s "$file" "$out/interp/$file"; then
        echo "PASS  $file equals its regenerated copy"
    else
        echo "FAIL  $file differs from its regenerated copy"
        status=1
    fi
done

# Root table of the lane rotator
python3 model/make_root_table.py "$out/root" > "$out/root_table.log" 2>&1 || { echo "FAIL  root table generation"; cat "$out/root_table.log"; status=1; }
if cmp -s rtl/lane_root_pkg.sv "$out/root/lane_root_pkg.sv"; then
    echo "PASS  rtl/lane_root_pkg.sv equals its regenerated copy"
else
    echo "FAIL  rtl/lane_root_pkg.sv differs from its regenerated copy"
    status=1
fi

exit $status
