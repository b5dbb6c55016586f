#!/usr/bin/env bash
# usage: tests/ingress/run.sh [seed ...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_root=$(cd "${SOURCE_ROOT:-$root}" && pwd) || exit 1
build_root=$(mkdir -p "${BUILD_ROOT:-$root/build}" && cd "${BUILD_ROOT:-$root/build}" && pwd) || exit 1
out=${BUILD_DIR:-$build_root/ingress/sim}
rtl=$source_root/rtl

seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2)
fi

sources=(
  "${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$source_root/models/fakeregfile_128x64.sv"
  "$source_root/rtl/clock_gate.sv"
  "$rtl/sram_regfile_128x64.sv"
  "$rtl/sync_bit.sv"
  "$rtl/ingress_write.sv"
  "$rtl/ingress_link.sv"
  "$rtl/ingress_read.sv"
  "$rtl/ingress_buffer.sv"
  "$here/ingress_tb.sv"
)

mkdir -p "$out"
passed=0
failed=0

pass() {
  passed=$((passed + 1))
  echo "PASS: $1"
}

fail() {
  failed=$((failed + 1))
  echo "FAIL: $1"
}

if ! verilator --binary --timing --assert -j 4 -Wall -Wno-fatal --timescale 1ps/1fs \
    --x-assign unique --x-initial unique \
    --top-module ingress_tb -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "Verilator build (see $out/build.log)"
  echo "$passed passed, $failed failed"
  exit 1
fi

# lint warnings in the unit's own files fail the run, the testbench's are allowed
warnings=$(grep -E '^%Warning' "$out/build.log" | grep -E 'rtl/ingress_(buffer|write|read|link)\.sv')
if [ -n "$warnings" ]; then
  echo "$warnings"
  fail "lint warnings in the unit"
else
  pass "unit builds without lint warnings"
fi

for seed in "${seeds[@]}"; do
  log=$out/seed$seed.log
  timeout 120 "$out/obj/Vingress_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
  status=$?
  grep -E '^(FAIL|  )' "$log"
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$result" ]; then
    tail -n 5 "$log"
    fail "seed $seed: no result line, exit $status (see $log)"
    continue
  fi
  echo "seed $seed: $result"
  read -r run_passed _ run_failed _ <<< "$result"
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
  if [ "$status" -ne 0 ]; then
    fail "seed $seed: exit $status"
  fi
done

# misuse that the design's own assertions must stop
for misuse in take:'desc_take while desc_valid is 0' pop:'byte_pop while byte_valid is 0'; do
  name=${misuse%%:*}
  message=${misuse#*:}
  log=$out/misuse_$name.log
  timeout 60 "$out/obj/Vingress_tb" +verilator+seed+1 +verilator+rand+reset+2 +misuse_"$name" > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "$message" "$log"; then
    pass "assertion stops $message"
  else
    fail "no assertion for $message, exit $status (see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
