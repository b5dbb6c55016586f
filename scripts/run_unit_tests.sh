#!/usr/bin/env bash
# Runs each unit test script in turn and adds up their closing lines.
# A script that fails, or closes without an "N passed, N failed" line,
# counts as one failure. SOURCE_ROOT (the sources under test) and
# BUILD_ROOT (where the scripts build) are passed on to every script.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

SOURCE_ROOT=$(cd "${SOURCE_ROOT:-$root}" && pwd) || exit 1
BUILD_ROOT=$(mkdir -p "${BUILD_ROOT:-$root/build}" && cd "${BUILD_ROOT:-$root/build}" && pwd) || exit 1
export SOURCE_ROOT BUILD_ROOT
logs=$BUILD_ROOT/unit
mkdir -p "$logs"
cd "$root"

passed=0
failed=0
for test in "$@"; do
    log=$logs/$(basename "$(dirname "$test")").log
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
