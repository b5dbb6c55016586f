#!/usr/bin/env bash
# usage: scripts/run_own_checks.sh LOG_DIR PENDING CHECK...
# runs each make target CHECK, logging to LOG_DIR/CHECK.log. a failed check is a MISS where PENDING
# has a row whose key is the check's name, and FAIL otherwise. a row under which the check passes
# fails too, since the row must then go. exits 0 when nothing failed
set -u

logs=$1
pending=$2
shift 2
mkdir -p "$logs" || exit 2
if [ ! -f "$pending" ]; then
  echo "no pending list $pending"
  exit 2
fi

# the project's own rows have a key without a colon
reason_of() {
  awk -v key="$1" '$1 == key && $1 !~ /:/ { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending"
}

passed=0
missed=0
failed=0
for check in "$@"; do
  ${MAKE:-make} --no-print-directory "$check" > "$logs/$check.log" 2>&1
  status=$?
  tail -n 3 "$logs/$check.log" | sed 's/^/    /'
  reason=$(reason_of "$check")
  if [ "$status" -eq 0 ] && [ -z "$reason" ]; then
    echo "PASS $check"
    passed=$((passed + 1))
  elif [ "$status" -eq 0 ]; then
    echo "FAIL $check: it passes, so its row in $pending must go"
    failed=$((failed + 1))
  elif [ -n "$reason" ]; then
    echo "MISS $check: $reason"
    missed=$((missed + 1))
  else
    echo "FAIL $check"
    failed=$((failed + 1))
  fi
done

# rows of the project's own that name no check run here
for key in $(awk '$1 !~ /:/ && NF { print $1 }' "$pending"); do
  if ! printf '%s\n' "$@" | grep -qx -- "$key"; then
    echo "FAIL $key: listed in $pending, but no such check ran"
    failed=$((failed + 1))
  fi
done

echo "own checks: $passed passed, $missed listed misses, $failed failed"
[ "$failed" -eq 0 ]
