#!/bin/sh
# Floorplan check against planted faults

set -e
level=$1
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
stage=${STAGE:-place}
faulty=build/$level/faulty/$stage
mkdir -p "$faulty"

# Plant one fault for each check
echo "check_floorplan_fails: planting faults in $level at the $stage stage"
LEVEL=$level STAGE=$stage $openroad scripts/plant_faults.tcl >"$faulty/plant.log" 2>&1 || {
    cat "$faulty/plant.log"
    echo "check_floorplan_fails: planting failed"
    exit 1
}
grep '^plant:' "$faulty/plant.log"

# Run the check, which must fail
if LEVEL=$level STAGE=$stage DATABASE=$faulty/$stage.odb $openroad scripts/check_floorplan.tcl >"$faulty/check.log" 2>&1; then
    cat "$faulty/check.log"
    echo "check_floorplan_fails: the check passed a faulty database"
    exit 1
fi
grep -E '^(PASS|FAIL) ' "$faulty/check.log"

# Every planted fault must be seen by its own check
missed=0
for check in $(cat "$faulty/expected"); do
    if ! grep -q "^FAIL $check:" "$faulty/check.log"; then
        echo "check_floorplan_fails: $check did not see its fault"
        missed=$((missed + 1))
    fi
done
if [ "$missed" -ne 0 ]; then
    exit 1
fi
echo "check_floorplan_fails: every planted fault was found"
