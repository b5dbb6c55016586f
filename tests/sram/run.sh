#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_root=$(cd "${SOURCE_ROOT:-$root}" && pwd) || exit 1
build_root=$(mkdir -p "${BUILD_ROOT:-$root/build}" && cd "${BUILD_ROOT:-$root/build}" && pwd) || exit 1
out=${BUILD_DIR:-$build_root/infra/sram}
seed=${SEED:-1}

sources=(
  "${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$source_root/models/fakeregfile_128x64.sv"
  "$source_root/rtl/clock_gate.sv"
  "$source_root/models/fakeram_256x128.sv"
  "$source_root/models/fakeram_256x64.sv"
  "$source_root/rtl/sram_regfile_128x64.sv"
  "$source_root/rtl/sram_256x128.sv"
  "$source_root/rtl/sram_256x64.sv"
)

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(sram_tb)
fi

mkdir -p "$out"
passed=0
failed=0

for bench in "${benches[@]}"; do
  log=$out/$bench.log
  if ! verilator --binary --timing -j 4 --timescale 1ps/1fs \
      -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique \
      --top-module "$bench" -Mdir "$out/$bench" \
      "${sources[@]}" "$here/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $out/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi

  timeout 300 "$out/$bench/V$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  grep '^FAIL' "$log"

  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$result" ]; then
    echo "$bench: no result line (exit $status), see $log"
    failed=$((failed + 1))
    continue
  fi
  echo "$bench: $result"
  read -r bench_passed _ bench_failed _ <<< "$result"
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
  if [ "$status" -ne 0 ] && [ "$bench_failed" -eq 0 ]; then
    echo "$bench: exit $status"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
