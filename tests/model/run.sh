#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_root=$(cd "${SOURCE_ROOT:-$root}" && pwd) || exit 1
build_root=$(mkdir -p "${BUILD_ROOT:-$root/build}" && cd "${BUILD_ROOT:-$root/build}" && pwd) || exit 1
out=$build_root/tb/model
mkdir -p "$out"
cd "$source_root"

if ! verilator --binary -j 4 -Wno-fatal --top-module model_test -Mdir "$out/obj" \
    tb/weft_model.sv "$here/model_test.sv" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL: Verilator build (see $out/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

"$out/obj/Vmodel_test" > "$out/run.log" 2>&1
status=$?
grep -v '^- ' "$out/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  echo "FAIL: test ended with status $status and no summary"
  echo "0 passed, 1 failed"
  exit 1
fi
[ "${summary#*, }" = "0 failed" ]
