#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step, keep its log, and count it
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "ci: $name started"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "ci: $name passed in $((SECONDS - start)) s"
        return 0
    fi
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
    return 1
}

# Record a step's outcome
tally() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$1")
    fi
}

# Check lock, design, bench, coverage and mutants of the slice, while the flow places it
step function_hemera_slice signoff run signoff/hemera_slice.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci_function_hemera_slice &
function_job=$!
step flow make ci-flow THREADS=8
tally flow $?
wait "$function_job"
tally function_hemera_slice $?

# Check the top's function, while the top is placed, stitched and checked
step function_hemera signoff run signoff/hemera.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci_function_hemera &
function_job=$!
step floorplan_hemera make scan check-floorplan LEVEL=hemera STAGE=scan THREADS=8 ABSTRACT_SOURCE=place
tally floorplan_hemera $?
wait "$function_job"
tally function_hemera $?

# Check the function of the release 1.2 patches on a patched copy of the RTL and bench, beside the four-state
# simulation. Release 1.1's patched copy differs from it by the REVISION byte and the bench's expected byte, and its
# function checks run in make signoff.
step metal_sources make metal-sources
tally metal_sources $?
step function_hemera_metal signoff run signoff/hemera_metal.toml --only lock,design,bench,coverage,mutants \
    -j 6 --out build/signoff/ci_function_hemera_metal &
function_job=$!

# Hold every control output known after reset, in a four-state simulation
step four_state make four-state
tally four_state $?
step four_state_metal make four-state-metal
tally four_state_metal $?

# Hold each level's constraints to the limits before routing
step early_hemera_slice signoff run signoff/hemera_slice.toml --early build/hemera_slice/scan/scan.odb \
    --out build/signoff/ci_early_hemera_slice
tally early_hemera_slice $?
step early_hemera signoff run signoff/hemera.toml --early build/hemera/scan/scan.odb \
    --out build/signoff/ci_early_hemera
tally early_hemera $?

wait "$function_job"
tally function_hemera_metal $?

if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
