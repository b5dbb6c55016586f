#!/usr/bin/env bash
# Runs each unit test script in turn and adds up their closing lines.
# A script that fails, or closes without an "N passed, N failed" line,
# counts as one failure.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
for test in "$@"; do
    log=build/unit/$(basename "$(dirname "$test")").log
    mkdir -p build/unit
    start=$SECONDS
    bash "$test" > "$log" 2>&1
    status=$?
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -z "$result" ]; then
        echo "$test: no result line (exit $status), see $log"
        failed=$((failed + 1))
        continue
    fi
    read -r test_passed _ test_failed _ <<< "$result"
    passed=$((passed + test_passed))
    failed=$((failed + test_failed))
    if [ "$status" -ne 0 ] && [ "$test_failed" -eq 0 ]; then
        failed=$((failed + 1))
    fi
    echo "$test: $result ($((SECONDS - start)) s)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
