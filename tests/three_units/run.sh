#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_root=$(cd "${SOURCE_ROOT:-$root}" && pwd) || exit 1
build_root=$(mkdir -p "${BUILD_ROOT:-$root/build}" && cd "${BUILD_ROOT:-$root/build}" && pwd) || exit 1
out=$build_root/tb/three_units
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells=$platform/verilog/stdcell
mkdir -p "$out"
cd "$source_root"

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

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# the bench copy differs only in the design's parameter
sed 's/^  weft_tc dut (/  weft_tc #(.ROUND_UNITS(3)) dut (/' tb/tb_weft_tc.sv > "$out/tb_weft_tc.sv"
if grep -q 'weft_tc #(.ROUND_UNITS(3)) dut (' "$out/tb_weft_tc.sv"; then
  pass "bench copy instantiates the design with three round units"
else
  fail "no instance line to change in tb/tb_weft_tc.sv"
  finish
fi

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module tb_weft_tc -Mdir "$out/obj" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" models/*.sv "${rtl[@]}" \
    tb/weft_model.sv "$out/tb_weft_tc.sv" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "Verilator build (see $out/build.log)"
  finish
fi

"$out/obj/Vtb_weft_tc" +test=worst_short +period_ns=0.80375 > "$out/run.log" 2>&1
status=$?
grep -v '^- ' "$out/run.log"

if grep -q '^CONFIG reads .*: 3 round units$' "$out/run.log"; then
  pass "CONFIG reads three round units"
else
  fail "CONFIG does not read three round units"
fi

last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR' "$out/run.log"; then
  pass "every lane byte matches with three round units"
else
  fail "run ended with status $status and last line '$last'"
fi

figure=$(sed -n 's/^FIGURE lane_bytes_per_cycle \([0-9.]*\)$/\1/p' "$out/run.log" | tail -n 1)
if [ -z "$figure" ]; then
  fail "no throughput figure printed"
elif python3 -c "import sys; sys.exit(0 if float('$figure') >= 1.0 else 1)"; then
  pass "throughput figure $figure reaches 1.0"
else
  fail "throughput figure $figure is below 1.0"
fi

finish
