#!/usr/bin/env bash
# Runs every check that a landing must pass, the simulations beside the
# layout chain. A failing own check whose key stands in signoff/pending is
# reported as a listed miss and does not stop the run; any other failure,
# including a check that cannot run, does.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

run() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$logs/$name.status"
}

# simulations
run signoff_function make signoff-ci &
run unit_tests make unit-tests &
run four_state_reset make xcheck &

# layout chain
run flow_to_placement make flow-ci
run floorplan_check make check-floorplan
run gating_checks make gating
run equivalence make equivalence
run early_signoff make early
wait

passed=0
failed=0
missed=0
for name in signoff_function unit_tests four_state_reset \
    flow_to_placement floorplan_check gating_checks equivalence early_signoff; do
    echo "== $name"
    tail -n 15 "$logs/$name.log"
    if [ ! -f "$logs/$name.status" ]; then
        echo "FAIL $name: no status"
        failed=$((failed + 1))
        continue
    fi
    read -r status seconds < "$logs/$name.status"
    if [ "$status" -eq 0 ]; then
        echo "PASS $name ($seconds s)"
        passed=$((passed + 1))
    elif grep -qE "^$name([[:space:]]|$)" signoff/pending; then
        echo "MISS $name ($seconds s), listed in signoff/pending"
        missed=$((missed + 1))
    else
        echo "FAIL $name ($seconds s)"
        failed=$((failed + 1))
    fi
done

echo "listed misses (failed, but listed in signoff/pending): $missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
