#!/bin/bash
# Convolver comparison with release 2.1

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "convolver_compare: FAIL $*"
    exit 1
}

# Read the mode and the run
planted=0
if [ "${1:-}" = "--planted" ]; then
    planted=1
    shift
fi
usage="usage: convolver_compare.sh [--planted] CYCLES SEED [+calm]"
[ $# -ge 2 ] && [ $# -le 3 ] || fail "$usage"
cycles=$1
seed=$2
calm=${3:-}
[[ $cycles =~ ^[1-9][0-9]*$ ]] || fail "cycles must be a positive number, not '$cycles'"
[[ $seed =~ ^[1-9][0-9]*$ ]] || fail "seed must be a positive number, not '$seed'"
[ -z "$calm" ] || [ "$calm" = "+calm" ] || fail "$usage"

output=${CONVOLVER_COMPARE_DIR:-build/convolver_compare_3}
reference_sources=${CONVOLVER_REFERENCE_SOURCES:-build/release_2_1/src}
design_sources=${CONVOLVER_DESIGN_SOURCES:-build/release_3/src}
time_limit=${CONVOLVER_COMPARE_SECONDS:-1800}
build_limit=${CONVOLVER_BUILD_SECONDS:-900}
lanes_patch=eco/release_3/01_lanes.patch
bench=tests/convolver_compare/convolver_compare_tb.sv
units="convolver mac_lane product_sum booth_digits"

# Check the tools and the inputs
for tool in verilator make patch timeout md5sum; do
    command -v "$tool" >/dev/null || fail "no $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$reference_sources/patched.txt" ] || fail "no patched sources in $reference_sources (make release-2-1-sources)"
[ -f "$design_sources/patched.txt" ] || fail "no patched sources in $design_sources (make release-3-sources)"
shared=("$design_sources/rtl/common/hemera_reset_sync.sv" "$design_sources/rtl/common/hemera_clock_gate.sv"
    "$design_sources/rtl/sram/hemera_sram_1p_64x64.sv" "$kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" formal/clock_gate_cell.sv)
for file in "$lanes_patch" "$bench" "${shared[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
for unit in $units; do
    file=$design_sources/rtl/slice/hemera_slice_$unit.sv
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "${output:?}"

# Make the reference: release 2.1 with the carry-save registers cut
echo "convolver_compare: reference from $reference_sources with $lanes_patch"
reference=$output/reference
rm -rf "$reference"
cp -r "$reference_sources" "$reference" || fail "cannot copy $reference_sources"
patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d "$reference" <"$lanes_patch" \
    >"$output/reference.log" 2>&1 || fail "$lanes_patch does not apply to $reference_sources, see $output/reference.log"

# Rename the reference's convolver modules, so that both designs share one bench
renamed=$output/renamed
mkdir -p "$renamed"
for unit in $units; do
    sed 's/\bhemera_slice_/reference_slice_/g' "$reference/rtl/slice/hemera_slice_$unit.sv" \
        >"$renamed/reference_slice_$unit.sv.new"
    grep -q "^module reference_slice_$unit\b" "$renamed/reference_slice_$unit.sv.new" \
        || fail "reference_slice_$unit was not renamed"
    ! grep -q 'hemera_slice_' "$renamed/reference_slice_$unit.sv.new" || fail "a hemera_slice_ name is left in $unit"
    if cmp -s "$renamed/reference_slice_$unit.sv.new" "$renamed/reference_slice_$unit.sv"; then
        rm "$renamed/reference_slice_$unit.sv.new"
    else
        mv "$renamed/reference_slice_$unit.sv.new" "$renamed/reference_slice_$unit.sv"
    fi
done

# Plant one fault in a copy of the design: bit 0 of the sample sum left out of the common product
slice=$design_sources/rtl/slice
label=design
if [ $planted -eq 1 ]; then
    label=planted
    slice=$output/planted/rtl
    rm -rf "$slice"
    mkdir -p "$slice"
    for unit in $units; do
        cp "$design_sources/rtl/slice/hemera_slice_$unit.sv" "$slice/"
    done
    sed -i "s/\.multiplicand (sample_sum),/.multiplicand ({sample_sum[16:1], 1'b0}),/" "$slice/hemera_slice_mac_lane.sv"
    [ "$(grep -c "{sample_sum\[16:1\], 1'b0}" "$slice/hemera_slice_mac_lane.sv")" = 1 ] \
        || fail "the planted fault did not apply once to hemera_slice_mac_lane.sv"
    echo "convolver_compare: planted fault, bit 0 of the sample sum dropped in the common product"
fi
design_files=()
for unit in $units; do
    design_files+=("$slice/hemera_slice_$unit.sv")
done

# Build the bench when any input changed
build=$output/$label
files=("$bench" "${shared[@]}" "$renamed"/reference_slice_*.sv "${design_files[@]}")
command=(verilator --binary --timing -j 2 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style
    --top-module convolver_compare_tb -Mdir "$build" -o convolver_compare_tb "${files[@]}")
{
    md5sum "${files[@]}"
    echo "tool $(verilator --version)"
    echo "command ${command[*]}"
} >"$output/$label.stamp.new"
if [ -x "$build/convolver_compare_tb" ] && cmp -s "$output/$label.stamp.new" "$output/$label.stamp"; then
    rm "$output/$label.stamp.new"
    echo "convolver_compare: $label bench is up to date"
else
    echo "convolver_compare: building the $label bench"
    rm -f "$output/$label.stamp"
    start=$SECONDS
    timeout "$build_limit" "${command[@]}" >"$output/$label.build.log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "the $label bench took over $build_limit s to build, see $output/$label.build.log"
    [ $status -eq 0 ] && [ -x "$build/convolver_compare_tb" ] \
        || fail "the $label bench does not build, see $output/$label.build.log"
    mv "$output/$label.stamp.new" "$output/$label.stamp"
    echo "convolver_compare: built in $((SECONDS - start)) s"
fi

# Run the bench
log=$output/${label}_seed${seed}${calm:+_calm}.log
echo "convolver_compare: running $label, $cycles cycles, seed $seed${calm:+, $calm}, log $log"
start=$SECONDS
timeout "$time_limit" "$build/convolver_compare_tb" +cycles="$cycles" +seed="$seed" $calm 2>&1 \
    | tee "$log" | grep --line-buffered -v '^- '
status=${PIPESTATUS[0]}
seconds=$((SECONDS - start))
[ $status -eq 124 ] && fail "$label run over $time_limit s, see $log"
[ $status -eq 0 ] || fail "$label run stopped with status $status, see $log"
echo "convolver_compare: run took $seconds s"

# Read the verdict
verdict=$(grep -E '^CONVOLVER_COMPARE (PASS|FAIL)$' "$log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict in $log"
if [ $planted -eq 1 ]; then
    [ "$verdict" = "CONVOLVER_COMPARE FAIL" ] || fail "the bench passed the planted fault"
    echo "convolver_compare: PASS, the bench failed on the planted fault"
    exit 0
fi
[ "$verdict" = "CONVOLVER_COMPARE PASS" ] && ! grep -q '^CONVOLVER_COMPARE FAIL' "$log" \
    || fail "mismatches between $design_sources and the reference, see $log"
echo "convolver_compare: PASS, seed $seed, $cycles cycles${calm:+, $calm}"
