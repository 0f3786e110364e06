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

# Patch the released sources for releases 2.0 to 3.0
step sources make release-2-sources release-2-1-sources release-2-2-sources release-3-sources
tally sources $?

# Check release 2.2's slice function, while the flow places release 2.2's slice and stitches its chains
step function_hemera_slice_2_2 signoff run signoff/hemera_slice_2_2.toml --only lock,design,bench,coverage,mutants \
    -j 6 --out build/signoff/ci_function_hemera_slice_2_2 &
function_job=$!
step flow make ci-flow-2-2 THREADS=8
tally flow $?
wait "$function_job"
tally function_hemera_slice_2_2 $?

# Check release 2.2's top function, while the top is placed, stitched and checked on the placed slice's views
step function_hemera_2_2 signoff run signoff/hemera_2_2.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci_function_hemera_2_2 &
function_job=$!
step floorplan_hemera_2_2 make scan check-floorplan LEVEL=hemera_2_2 STAGE=scan THREADS=8 ABSTRACT_SOURCE=place
tally floorplan_hemera_2_2 $?

# Prove the clock gates' enables, and hold every control output known after reset in a four-state simulation
step formal make formal
tally formal $?
step four_state make four-state
tally four_state $?
step four_state_release_2_2 make four-state-release-2-2
tally four_state_release_2_2 $?

# Show release 2.2's workload run failing on release 2.1's RTL
step sustained_release_2_1 make sustained-release-2-1
tally sustained_release_2_1 $?

# Compare release 3.0's convolver with release 2.1's, and show the comparison catching a planted lane fault
step convolver_compare make convolver-compare-3 convolver-compare-3-fails
tally convolver_compare $?

# Hold each level's constraints to the limits before routing
step early_hemera_slice_2_2 signoff run signoff/hemera_slice_2_2.toml --early build/hemera_slice_2_2/scan/scan.odb \
    --out build/signoff/ci_early_hemera_slice_2_2
tally early_hemera_slice_2_2 $?
step early_hemera_2_2 signoff run signoff/hemera_2_2.toml --early build/hemera_2_2/scan/scan.odb \
    --out build/signoff/ci_early_hemera_2_2
tally early_hemera_2_2 $?

wait "$function_job"
tally function_hemera_2_2 $?

if [ "$failed" -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
