#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_root=$(cd "${SOURCE_ROOT:-$root}" && pwd) || exit 1
build_root=$(mkdir -p "${BUILD_ROOT:-$root/build}" && cd "${BUILD_ROOT:-$root/build}" && pwd) || exit 1
out=${BUILD_DIR:-$build_root/infra/clock}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
seed=${SEED:-1}
cells=$platform/verilog/stdcell

# kit cell models behind the clock wrappers
sources=(
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$source_root/rtl/clock_and2.sv"
  "$source_root/rtl/clock_or2.sv"
  "$source_root/rtl/clock_inverter.sv"
  "$source_root/rtl/clock_set_reset_flop.sv"
  "$source_root/rtl/clock_latch.sv"
  "$source_root/rtl/clock_pulse.sv"
  "$source_root/rtl/clock_controller.sv"
  "$source_root/rtl/clock_test_mux.sv"
  "$source_root/rtl/sync_bit.sv"
  "$source_root/rtl/sync_reset.sv"
)

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(pulse_tb func_tb scan_tb sync_tb)
fi

mkdir -p "$out"
passed=0
failed=0

for bench in "${benches[@]}"; do
  log=$out/$bench.log
  if ! verilator --binary --timing -j 4 --timescale 1ps/1fs \
      -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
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
