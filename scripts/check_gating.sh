#!/usr/bin/env bash
# usage: scripts/check_gating.sh [netlist or DEF]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath -m "${1:-$root/build/flow/synth/weft_tc.v}")
out=$(realpath -m "${BUILD_DIR:-$root/build/gating}")
constraints=$(realpath -m "${CONSTRAINTS_DIR:-$root/constraints}")
limit=${TIME_LIMIT:-900}
modes=(func shift capture)
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# sta reads no DEF, so a layout goes through openroad
case $design in
  *.def) tool=(openroad -exit -no_init -no_splash -threads 1) ;;
  *) tool=(sta -exit -no_init -no_splash -threads 1) ;;
esac
command -v "${tool[0]}" > /dev/null || fail "${tool[0]} is not on the path"
[ -f "$design" ] || fail "no design at $design"
mkdir -p "$out" || fail "cannot make $out"

# the constraints source their parts relative to the folder above them
cd "$(dirname "$constraints")" || fail "no folder above $constraints"
declare -A job
for mode in "${modes[@]}"; do
  [ -f "constraints/weft_tc_$mode.sdc" ] || fail "no constraints/weft_tc_$mode.sdc in $PWD"
  rm -f "$out/$mode.rows"
  MODE=$mode DESIGN=$design ROWS=$out/$mode.rows \
    timeout "$limit" "${tool[@]}" "$root/scripts/check_gating.tcl" > "$out/$mode.log" 2>&1 &
  job[$mode]=$!
done

passed=0
failed=0
summary=()
format="%-12s %-12s %-8s %-6s %9s %9s %7s  %-5s %s\n"
printf "$format" controller cell mode corner setup_ps hold_ps checks result note
for mode in "${modes[@]}"; do
  wait "${job[$mode]}"
  status=$?
  rows=$out/$mode.rows
  if [ ! -f "$rows" ] || [ "$(tail -n 1 "$rows")" != end ]; then
    tail -n 5 "$out/$mode.log"
    echo "FAIL $mode: the timing run ended early (exit $status), see $out/$mode.log"
    failed=$((failed + 1))
    continue
  fi

  inferred=0
  while IFS=$'\t' read -r switch cell row_mode corner setup hold count result note; do
    [ "$switch" = end ] && continue
    printf "$format" "$switch" "$cell" "$row_mode" "$corner" "$setup" "$hold" "$count" "$result" "$note"
    inferred=$((inferred + count))
    if [ "$result" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done < "$rows"
  summary+=("$mode: $inferred gating checks inferred on the switch cells, SS and FF together")
done

[ ${#summary[@]} -gt 0 ] && printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
