#!/bin/bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/.."
level=${1:?usage: four_state.sh LEVEL [FILE...]}
shift
output=${FOUR_STATE_DIR:-build/checks/four_state}/$level
time_limit=${FOUR_STATE_SECONDS:-60}
mkdir -p "$output"

fail() {
    echo "four_state: FAIL $level: $*"
    exit 1
}

# Take the level's RTL, or the RTL or netlists given instead
if [ $# -gt 0 ]; then
    sources=("$@")
else
    list=$(python3 flow/rtl_files.py "$level") || fail "no RTL file list"
    read -r -a sources <<<"$list"
fi
[ "${#sources[@]}" -gt 0 ] || fail "empty RTL file list"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# Add the kit's models of the level's SRAMs and of the clock gate cell
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=()
macros=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" \
    "designs/$level.json") || fail "no macro list in designs/$level.json"
for macro in $macros; do
    case $macro in
        RM_IHPSG13_1P_*) models+=("$kit/sg13g2_sram/verilog/$macro.v"
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v") ;;
        RM_IHPSG13_2P_*) models+=("$kit/sg13g2_sram/verilog/$macro.v"
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v") ;;
    esac
done
models+=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
mapfile -t models < <(printf '%s\n' "${models[@]}" | awk '!seen[$0]++')
for file in "${sources[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# Select the bench's instance of the level
defines=(-DFUNCTIONAL)
case $level in
    hemera) ;;
    hemera_slice) defines+=(-DFOUR_STATE_SLICE) ;;
    *) fail "no bench for level $level" ;;
esac

# Compile
# The kit's cell models bring many notes on timing paths that Icarus leaves out, which are kept in the log only.
echo "four_state: compiling $level, ${#sources[@]} design files and ${#models[@]} kit models"
start=$SECONDS
timeout "$time_limit" iverilog -g2012 "${defines[@]}" -s four_state_tb -o "$output/bench.vvp" \
    tb/four_state_tb.sv "${sources[@]}" "${models[@]}" >"$output/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compilation took over $time_limit s"
if [ $status -ne 0 ]; then
    grep -v 'sorry: ifnone' "$output/compile.log" | head -20
    fail "compilation failed, see $output/compile.log"
fi

# Simulate
echo "four_state: simulating $level"
remaining=$((time_limit - (SECONDS - start)))
[ $remaining -gt 0 ] || fail "no time left of $time_limit s to simulate"
timeout $remaining vvp -n "$output/bench.vvp" >"$output/run.log" 2>&1
status=$?
grep '^four_state:' "$output/run.log"
[ $status -eq 124 ] && fail "simulation took over $time_limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $output/run.log"

# Read the verdict
if grep -q '^FOUR_STATE PASS' "$output/run.log"; then
    echo "four_state: PASS $level in $((SECONDS - start)) s"
    exit 0
fi
grep '^FOUR_STATE FAIL' "$output/run.log" || fail "no verdict in $output/run.log"
fail "control outputs unknown after reset"
