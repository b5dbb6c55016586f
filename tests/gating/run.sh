#!/usr/bin/env bash
# usage: tests/gating/run.sh [--no-faults] [bench ...]
# each bench runs on the design, then on copies with a planted gating fault, where it must fail
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_root=$(cd "${SOURCE_ROOT:-$root}" && pwd) || exit 1
build_root=$(mkdir -p "${BUILD_ROOT:-$root/build}" && cd "${BUILD_ROOT:-$root/build}" && pwd) || exit 1
out=${BUILD_DIR:-$build_root/gating}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
seed=${SEED:-1}
cells=$platform/verilog/stdcell

faults=1
benches=()
for word in "$@"; do
  case $word in
    --no-faults) faults=0 ;;
    -*) echo "unknown option $word"; echo "0 passed, 1 failed"; exit 1 ;;
    *) benches+=("$word") ;;
  esac
done
if [ ${#benches[@]} -eq 0 ]; then
  benches=(key_tb reset_tb)
fi

# the planted faults and the benches that must catch them
declare -A fault_benches=(
  [registered-key-enable]="key_tb"
  [enable-without-reset]="key_tb reset_tb"
)

mkdir -p "$out"
passed=0
failed=0

# builds and runs a bench on the rtl under the given root, and sets bench_passed and bench_failed
run_bench() {
  local bench=$1 rtl_root=$2 work=$3
  local sources=(
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$source_root"/models/*.sv
    "$rtl_root"/rtl/*_pkg.sv
  )
  local file
  for file in "$rtl_root"/rtl/*.sv; do
    case $file in
      *_pkg.sv) ;;
      *) sources+=("$file") ;;
    esac
  done
  bench_passed=0
  bench_failed=1
  mkdir -p "$work"
  if ! verilator --binary --timing --assert -j 4 --timescale 1ps/1fs \
      -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique \
      --top-module "$bench" -Mdir "$work/$bench" -I"$root/tests/top" \
      "${sources[@]}" "$here/$bench.sv" > "$work/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $work/$bench.build.log"
    return 1
  fi
  timeout 600 "$work/$bench/V$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$work/$bench.log" 2>&1
  local status=$?
  local result
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/$bench.log" | tail -n 1)
  if [ -z "$result" ]; then
    echo "$bench: no result line (exit $status), see $work/$bench.log"
    return 1
  fi
  read -r bench_passed _ bench_failed _ <<< "$result"
  if [ "$status" -ne 0 ] && [ "$bench_failed" -eq 0 ]; then
    echo "$bench: exit $status, see $work/$bench.log"
    bench_failed=1
  fi
  return 0
}

for bench in "${benches[@]}"; do
  run_bench "$bench" "$source_root" "$out"
  grep -E '^FAIL' "$out/$bench.log" 2>/dev/null | head -n 20
  echo "$bench: $bench_passed passed, $bench_failed failed"
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
done

# every fault must make each of its benches fail
if [ "$faults" -eq 1 ]; then
  mkdir -p "$out/faults"
  for fault in "${!fault_benches[@]}"; do
    fault_root=$out/faults/$fault
    if ! python3 "$here/mutate.py" "$fault" "$source_root" "$fault_root" > "$fault_root.log" 2>&1; then
      cat "$fault_root.log"
      echo "$fault: the fault could not be planted"
      failed=$((failed + 1))
      continue
    fi
    for bench in ${fault_benches[$fault]}; do
      [[ " ${benches[*]} " == *" $bench "* ]] || continue
      if ! run_bench "$bench" "$fault_root" "$fault_root"; then
        echo "$fault: $bench did not run on the faulty design"
        failed=$((failed + 1))
      elif [ "$bench_failed" -gt 0 ]; then
        echo "$fault: $bench fails, as it must ($bench_failed checks failed)"
        grep -E '^FAIL' "$fault_root/$bench.log" 2>/dev/null | head -n 3 | sed 's/^/  /'
        passed=$((passed + 1))
      else
        echo "$fault: $bench passes on the faulty design ($bench_passed checks)"
        failed=$((failed + 1))
      fi
    done
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
