#!/usr/bin/env bash
# usage: tests/lane/run.sh [test ...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_root=$(cd "${SOURCE_ROOT:-$root}" && pwd) || exit 1
build_root=$(mkdir -p "${BUILD_ROOT:-$root/build}" && cd "${BUILD_ROOT:-$root/build}" && pwd) || exit 1
out=${BUILD_DIR:-$build_root/lane/sim}
seed=${SEED:-1}
mkdir -p "$out"

sources=(
  "${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$source_root/rtl/clock_gate.sv"
  "$source_root/rtl/weft_pkg.sv"
  "$source_root/rtl/hec13.sv"
  "$source_root/rtl/sync_bit.sv"
  "$source_root/rtl/sram_256x64.sv"
  "$source_root/rtl/sram_256x128.sv"
  "$source_root/models/fakeram_256x64.sv"
  "$source_root/models/fakeram_256x128.sv"
  "$source_root/rtl/aes_sbox.sv"
  "$source_root/rtl/aes_round_unit.sv"
  "$source_root/rtl/keystream_engine.sv"
  "$source_root/rtl/key_store.sv"
  "$source_root/rtl/placement_scheduler.sv"
  "$source_root/rtl/frame_packer.sv"
  "$source_root/rtl/keystream_aligner.sv"
  "$here/lane_reference_pkg.sv"
  "$here/lane_tb.sv"
)

# test name, round units
all=(
  "layout 3"
  "clear 3"
  "crypt 3"
  "short 3"
  "region_end 3"
  "start_stop 3"
  "freeze_edge 3"
  "map 3"
  "ploam 3"
  "keys 3"
  "crypt 2"
  "short 2"
  "freeze_edge 2"
)

selected=()
if [ $# -eq 0 ]; then
  selected=("${all[@]}")
else
  for name in "$@"; do
    for entry in "${all[@]}"; do
      if [ "${entry% *}" = "$name" ]; then
        selected+=("$entry")
      fi
    done
  done
fi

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

if [ ${#selected[@]} -eq 0 ]; then
  fail "no test matches: $*"
fi

declare -A built
for entry in "${selected[@]}"; do
  units=${entry#* }
  if [ -n "${built[$units]:-}" ]; then
    continue
  fi
  obj=$out/units$units
  if verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module lane_tb -GROUND_UNITS="$units" -Mdir "$obj" "${sources[@]}" \
      > "$out/build_units$units.log" 2>&1; then
    built[$units]=ok
  else
    tail -n 20 "$out/build_units$units.log"
    built[$units]=failed
  fi
done

for entry in "${selected[@]}"; do
  name=${entry% *}
  units=${entry#* }
  label="$name, $units round units"
  if [ "${built[$units]}" != ok ]; then
    fail "$label: Verilator build (see $out/build_units$units.log)"
    continue
  fi
  log=$out/${name}_units$units.log
  timeout 300 "$out/units$units/Vlane_tb" +test="$name" +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  grep -E '^(FAIL|- )' "$log" | grep -v -E '^- (S i m u l a t i o n|Verilator:|.*\$finish)'
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    tail -n 5 "$log"
    fail "$label: ended with status $status and no summary (see $log)"
  elif [ "${summary%% passed*}" -gt 0 ] && [ "${summary#*, }" = "0 failed" ]; then
    pass "$label: $summary"
  else
    fail "$label: $summary (see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
