#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_root=$(cd "${SOURCE_ROOT:-$root}" && pwd) || exit 1
build_root=$(mkdir -p "${BUILD_ROOT:-$root/build}" && cd "${BUILD_ROOT:-$root/build}" && pwd) || exit 1
out=$build_root/engine/sim
seed=${SEED:-1}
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

cd "$source_root"
if verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module engine_tb -Mdir "$out/obj" \
    "${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    rtl/clock_gate.sv rtl/aes_sbox.sv rtl/aes_round_unit.sv rtl/keystream_engine.sv "$here/engine_tb.sv" \
    > "$out/build.log" 2>&1; then

  # random blocks through every slot
  "$out/obj/Vengine_tb" +verilator+seed+"$seed" > "$out/run.log" 2>&1
  status=$?
  grep -v '^- ' "$out/run.log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ -n "$summary" ]; then
    passed=$((passed + ${summary%% passed*}))
    count=${summary#*, }
    failed=$((failed + ${count%% failed}))
  else
    fail "testbench ended with status $status and no summary (see $out/run.log)"
  fi

  # request outside its slot, expected to stop the simulation
  "$out/obj/Vengine_tb" +verilator+seed+"$seed" +stray_request > "$out/stray.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q 'outside its slot' "$out/stray.log"; then
    grep -m 1 'outside its slot' "$out/stray.log"
    pass "slot assertion stops a request outside its slot"
  else
    fail "no slot assertion on a request outside its slot, status $status (see $out/stray.log)"
  fi
else
  tail -n 20 "$out/build.log"
  fail "Verilator build (see $out/build.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
