#!/usr/bin/env bash
# usage: tests/top/run.sh [bench ...]
# BENCH_ARGS, if set, is passed to each bench's run (a planted fault, say)
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_root=$(cd "${SOURCE_ROOT:-$root}" && pwd) || exit 1
build_root=$(mkdir -p "${BUILD_ROOT:-$root/build}" && cd "${BUILD_ROOT:-$root/build}" && pwd) || exit 1
out=${BUILD_DIR:-$build_root/top}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
seed=${SEED:-1}
cells=$platform/verilog/stdcell

# the whole design, with the kit's cell models behind the clock wrappers and
# the project's memory models behind the SRAM wrappers
sources=(
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$source_root"/models/*.sv
  "$source_root"/rtl/*_pkg.sv
)
for file in "$source_root"/rtl/*.sv; do
  case $file in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(bridge_tb top_tb shift_tb lane_restart_tb reset_access_tb reset_overlap_tb)
fi

mkdir -p "$out"
passed=0
failed=0

for bench in "${benches[@]}"; do
  log=$out/$bench.log
  if ! verilator --binary --timing --assert -j 4 --timescale 1ps/1fs \
      -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique \
      --top-module "$bench" -Mdir "$out/$bench" -I"$here" \
      "${sources[@]}" "$here/$bench.sv" > "$out/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $out/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi

  # the error limit lets a bench run on through the violations that it plants
  timeout 300 "$out/$bench/V$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +verilator+error+limit+100 ${BENCH_ARGS:-} > "$log" 2>&1
  status=$?
  grep -E '^(FAIL|stress)' "$log"

  # an assertion may fail only inside the planted window, and every planted one must
  read -r caught missed stray < <(awk '
    /^PLANT expect / { expected[$3] = 0 }
    /^PLANT open/ { open = 1 }
    /^PLANT close/ { open = 0 }
    /Assertion failed in / {
      name = $0
      sub(/.*Assertion failed in /, "", name)
      sub(/: .*/, "", name)
      if (open && name in expected) {
        expected[name]++
      } else if (!open) {
        stray++
        if (stray <= 10) print "FAIL: assertion outside the planted window: " $0 > "/dev/stderr"
      }
    }
    END {
      for (name in expected) {
        if (expected[name] > 0) {
          caught++
        } else {
          missed++
          print "FAIL: planted violation not reported by " name > "/dev/stderr"
        }
      }
      print caught + 0, missed + 0, stray + 0
    }' "$log")
  if [ $((caught + missed + stray)) -gt 0 ]; then
    echo "$bench: $caught planted violations reported, $missed missed, $stray assertions outside the window"
  fi

  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$result" ]; then
    echo "$bench: no result line (exit $status), see $log"
    failed=$((failed + 1))
    continue
  fi
  echo "$bench: $result"
  read -r bench_passed _ bench_failed _ <<< "$result"
  passed=$((passed + bench_passed + caught))
  failed=$((failed + bench_failed + missed + stray))
  if [ "$status" -ne 0 ] && [ "$bench_failed" -eq 0 ]; then
    echo "$bench: exit $status, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
