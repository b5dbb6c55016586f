#!/usr/bin/env bash
# usage: scripts/check_gating.sh [--self-test] [netlist or DEF] [SPEF of a routed DEF]
set -u

self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  shift
fi

root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath -m "${1:-$root/build/flow/synth/weft_tc.v}")
spef=${2:+$(realpath -m "$2")}
out=$(realpath -m "${BUILD_DIR:-$root/build/gating}")
constraints=$(realpath -m "${CONSTRAINTS_DIR:-$root/constraints}")
limit=${TIME_LIMIT:-900}
jobs=${JOBS:-4}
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
if [ -n "$spef" ]; then
  [[ $design == *.def ]] || fail "parasitics go with a routed DEF, not $design"
  [ -f "$spef" ] || fail "no parasitics at $spef"
fi
mkdir -p "$out" || fail "cannot make $out"

# planted fault
# The self-test times a copy of the constraints in which each enable register's clock
# arrives late, as an ideal latency that replaces the tree's. The functional enable then
# misses its gating setup check by several hundred ps in every mode, and the scan enable,
# whose latch opens on the falling edge of sclk, by over 1 ns in shift, the one mode in
# which that gate passes a clock (capture holds the latch's output at 0, as in the table of
# clocked gates in check_gating.tcl, so there the gate has no check to fail). The
# integrated clock gates' own clocks arrive 1 ns late too, so that every enable they time
# misses its hold check in func and capture. With parasitics, the net into the LCLK
# functional gate is also left out of a copy of them.
declare -A expected
if [ "$self_test" -eq 1 ]; then
  rm -rf "$out/constraints"
  cp -r "$constraints" "$out/constraints" || fail "cannot copy $constraints"
  constraints=$out/constraints
  fault="set_clock_latency 1000 [get_pins -hierarchical {*u_?clk_ctrl?u_ctrl_sel_func_enable?u_cell/CLK}]
set_clock_latency 6000 [get_pins -hierarchical {*u_?clk_ctrl?u_ctrl_sel_scan_enable?u_cell/CLK}]
set_clock_latency 1000 [get_pins [lmap gate [get_cells -hierarchical * -filter {ref_name =~ ICG*}] {
  string cat [get_full_name \$gate] /CLK
}]]"
  for mode in "${modes[@]}"; do
    printf '\n%s\n' "$fault" >> "$constraints/weft_tc_$mode.sdc"
  done

  if [ -n "$spef" ]; then
    awk -v cell='u_lclk_ctrl\\.u_func_gate\\.u_cell' '
      id == "" && $2 == cell { id = $1 }
      /^\*D_NET/ { held = 1; block = ""; drop = 0 }
      held {
        block = block $0 "\n"
        if ($1 == "*I" && $2 == id ":B") drop = 1
        if ($1 == "*END") {
          if (drop) dropped++
          else printf "%s", block
          held = 0
        }
        next
      }
      { print }
      END { exit dropped != 1 }' "$spef" > "$out/faulted.spef" \
      || fail "cannot take the net of u_lclk_ctrl.u_func_gate B out of $spef"
    spef=$out/faulted.spef
  fi

  for switch in u_lclk_ctrl u_fclk_ctrl; do
    for mode in "${modes[@]}"; do
      for corner in SS FF; do
        expected["$switch u_func_gate $mode $corner"]="negative setup slack"
        [ "$mode" = shift ] && expected["$switch u_scan_gate $mode $corner"]="negative setup slack"
      done
    done
  done
  for mode in func capture; do
    for corner in SS FF; do
      expected["clock_gates ICG $mode $corner"]="negative hold slack"
    done
  done
  if [ -n "$spef" ]; then
    for mode in "${modes[@]}"; do
      for corner in SS FF; do
        expected["u_lclk_ctrl u_func_gate $mode $corner"]+="; no parasitics on the net at B"
      done
    done
  fi
fi

# A routed layout is timed one corner a session, as sign-off does, because the timer
# takes a cell's arcs from the first corner's library and the kit's libraries differ
# in their arcs between corners. The synthesized netlist keeps both in one session.
if [ -n "$spef" ]; then
  runs=()
  for mode in "${modes[@]}"; do
    runs+=("$mode SS" "$mode FF")
  done
  echo "gating checks of the routed layout $design, parasitics from $spef, propagated clocks, one corner a session"
else
  runs=("${modes[@]/%/ SS FF}")
  echo "gating checks of $design, ideal clocks, no parasitics"
fi

# the constraints source their parts relative to the folder above them
cd "$(dirname "$constraints")" || fail "no folder above $constraints"
declare -A job
for run in "${runs[@]}"; do
  read -r mode corners <<< "$run"
  [ -f "constraints/weft_tc_$mode.sdc" ] || fail "no constraints/weft_tc_$mode.sdc in $PWD"
  name=$mode
  [ -n "$spef" ] && name=${mode}_$corners
  rm -f "$out/$name.rows"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  MODE=$mode CORNERS=$corners DESIGN=$design SPEF=$spef ROWS=$out/$name.rows \
    timeout "$limit" "${tool[@]}" "$root/scripts/check_gating.tcl" > "$out/$name.log" 2>&1 &
  job[$run]=$!
done

passed=0
failed=0
caught=()
missed=()
declare -A inferred
format="%-12s %-12s %-8s %-6s %9s %9s %7s  %-5s %s\n"
printf "$format" controller cell mode corner setup_ps hold_ps checks result note
for run in "${runs[@]}"; do
  read -r mode corners <<< "$run"
  name=$mode
  [ -n "$spef" ] && name=${mode}_$corners
  wait "${job[$run]}"
  status=$?
  rows=$out/$name.rows
  if [ ! -f "$rows" ] || [ "$(tail -n 1 "$rows")" != end ]; then
    tail -n 5 "$out/$name.log"
    echo "FAIL $mode $corners: the timing run ended early (exit $status), see $out/$name.log"
    failed=$((failed + 1))
    missed+=("$mode $corners: the timing run ended early")
    continue
  fi

  while IFS=$'\t' read -r switch cell row_mode corner setup hold count result note; do
    [ "$switch" = end ] && continue
    printf "$format" "$switch" "$cell" "$row_mode" "$corner" "$setup" "$hold" "$count" "$result" "$note"
    inferred[$mode]=$((${inferred[$mode]:-0} + count))
    if [ "$result" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi

    key="$switch $cell $row_mode $corner"
    if [ "$self_test" -eq 0 ]; then
      continue
    elif [ -n "${expected[$key]:-}" ]; then
      if [ "$result" = FAIL ] && [ "$note" = "${expected[$key]}" ]; then
        caught+=("$key")
      else
        missed+=("$key: $result, where FAIL with ${expected[$key]} was expected")
      fi
    elif [ "$result" != pass ]; then
      missed+=("$key: failed without a planted fault")
    fi
  done < "$rows"
done

for mode in "${modes[@]}"; do
  [ -n "${inferred[$mode]:-}" ] && echo "$mode: ${inferred[$mode]} gating checks inferred on the switch cells, SS and FF together"
done

# a self-test passes only if every run ended and exactly the planted rows failed
if [ "$self_test" -eq 1 ]; then
  echo "with the planted fault the table has $passed rows passing and $failed failing"
  [ ${#missed[@]} -gt 0 ] && printf 'not as planted: %s\n' "${missed[@]}"
  if [ ${#caught[@]} -eq ${#expected[@]} ] && [ ${#missed[@]} -eq 0 ]; then
    echo "self-test: the planted fault failed the ${#caught[@]} rows expected and no others"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "self-test: the planted fault failed ${#caught[@]} of the ${#expected[@]} rows expected"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
