#!/bin/bash
# Own checks against bad inputs

set -uo pipefail
cd "$(dirname "$0")/.."
slice_db=${CHECK_SLICE_DB:-build/hemera_slice/final/final.odb}
top_db=${CHECK_TOP_DB:-build/hemera/final/final.odb}
top_gds=${CHECK_TOP_GDS:-build/hemera/final/final.gds}
python=${CHECK_PYTHON:-${PYTHON_EXE:-python3}}
openroad=${CHECK_OPENROAD:-openroad -no_init -no_splash -threads 1 -exit}
output=${CHECK_DIR:-build/checks}/fail
rm -rf "$output"
mkdir -p "$output"
missed=0

# Run one check that must fail, and require a line that names the fault
must_fail() {
    local name=$1 expected=$2
    shift 2
    echo "checks_fail: $name"
    if "$@" >"$output/$name.log" 2>&1; then
        echo "checks_fail: $name passed a bad input, see $output/$name.log"
        missed=$((missed + 1))
    elif ! grep -q -- "$expected" "$output/$name.log"; then
        echo "checks_fail: $name failed without '$expected', see $output/$name.log"
        missed=$((missed + 1))
    else
        grep -- "$expected" "$output/$name.log" | sed 's/^/    /'
    fi
}

# Hold cells against a limit of 0.1%
must_fail hold_buffers "FAIL .* at or above 0.1%" \
    env SLICE_DB="$slice_db" TOP_DB="$top_db" HOLD_LIMIT_PCT=0.1 $openroad scripts/hold_buffers.tcl

# Flat utilization against a bound of 1%
must_fail flat_utilization "is above the bound of 1%" \
    env SLICE_DB="$slice_db" TOP_DB="$top_db" UTIL_MAX_PCT=1 $openroad scripts/flat_utilization.tcl

# Plant TopMetal2 pairs below the top's outline
# Only the pairs that break the rule may be reported, the legal ones beside them never.
echo "checks_fail: planting TopMetal2 pairs in a copy of $top_gds"
if ! "$python" scripts/plant_tm2_pair.py "$top_gds" "$output/tm2_planted.gds" >"$output/plant.log" 2>&1; then
    cat "$output/plant.log"
    echo "checks_fail: planting failed"
    exit 1
fi
must_fail tm2_spacing "um apart over" \
    "$python" scripts/tm2_spacing.py "$output/tm2_planted.gds" --report "$output/tm2_spacing.rpt"
while read -r kind place; do
    if [ "$kind" = violation ] && ! grep -qF "$place" "$output/tm2_spacing.log"; then
        echo "checks_fail: tm2_spacing missed the planted pair at $place"
        missed=$((missed + 1))
    elif [ "$kind" = legal ] && grep -qF "$place" "$output/tm2_spacing.log"; then
        echo "checks_fail: tm2_spacing flagged the legal pair at $place"
        missed=$((missed + 1))
    fi
done < <(sed -n 's/^plant: \(violation\|legal\) \((.*)\) um,.*/\1 \2/p' "$output/plant.log")

# Leave the top's own scan outputs undriven in a copy of its RTL
mkdir -p "$output/rtl"
sed '/assign scan_out\[1:0\]/d' rtl/top/hemera.sv >"$output/rtl/hemera.sv"
if cmp -s rtl/top/hemera.sv "$output/rtl/hemera.sv"; then
    echo "checks_fail: no driver of scan_out[1:0] found to remove"
    exit 1
fi
rtl=$(python3 flow/rtl_files.py hemera | sed "s|rtl/top/hemera\\.sv|$output/rtl/hemera.sv|")
must_fail four_state "scan_out .* unknown" \
    env FOUR_STATE_DIR="$output/four_state" scripts/four_state.sh hemera $rtl

if [ "$missed" -gt 0 ]; then
    echo "checks_fail: $missed check(s) did not fail as they should"
    exit 1
fi
echo "checks_fail: every check failed on its bad input"
