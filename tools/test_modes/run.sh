#!/usr/bin/env bash
# usage: tools/test_modes/run.sh [--mutant 23] [--planted] [case]
# --mutant runs the bench on a copy of the rtl in which u_fclk_ctrl carries that sign-off mutant, and passes only if
# some case fails. --planted runs it on a copy whose key SRAM gate opens in shift, and passes only if the key SRAM
# clock check fails
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
bench=$root/tests/test_modes
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells=$platform/verilog/stdcell
seed=${SEED:-1}
limit=${TIME_LIMIT:-900}
table=${MUTANT_TABLE:-$root/build/mutant_proof/signoff/mutants/mutants.csv}

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# design, memory models and reference model from the source root, the bench from this tree
source_root=$(cd "${SOURCE_ROOT:-$root}" && pwd) || fail "no source root ${SOURCE_ROOT:-}"

mutant=
planted=
only=
while [ $# -gt 0 ]; do
  case $1 in
    --planted)
      planted=1
      shift
      ;;
    --mutant)
      [ $# -ge 2 ] || fail "--mutant needs a number"
      mutant=$2
      shift 2
      ;;
    -*) fail "unknown option $1" ;;
    *)
      only=$1
      shift
      ;;
  esac
done
case $mutant in
  ""|23) ;;
  *) fail "no mutant $mutant, only 23" ;;
esac

out=${BUILD_DIR:-${BUILD_ROOT:-$root/build}/test_modes${mutant:+_mutant$mutant}${planted:+_planted}}
command -v poppy > /dev/null || fail "poppy is not on the path"
mkdir -p "$out" || fail "cannot make $out"

# run-time copies of the kit's models, with 50 ps on every flop and latch output
models=$out/models
mkdir -p "$models"
for file in SIMPLE INVBUF; do
  source=$(ls "$cells"/asap7sc7p5t_${file}_RVT_TT_*.v 2>/dev/null | head -n 1)
  [ -f "$source" ] || fail "no $file models in $cells"
  cp "$source" "$models/$file.v"
done
source=$(ls "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -n 1)
[ -f "$source" ] || fail "no sequential models in $cells"
sed -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.05) (\2, /' "$source" > "$models/SEQ.v"
for cell in DLLx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R; do
  awk -v cell="$cell" '$1 == "module" && $2 == cell { inside = 1 } inside && /buf #\(0\.05\)/ { found = 1 }
    inside && /^endmodule/ { inside = 0 } END { exit !found }' "$models/SEQ.v" \
    || fail "the model of $cell has no output buffer to delay"
done

# the design as design.json lists it, or its mutated copy
design=$out/design.f
if [ -n "$mutant" ]; then
  [ -f "$table" ] || fail "no mutant table $table"
  python3 "$bench/mutate.py" "$mutant" "$out/rtl" --root "$source_root" --table "$table" --files "$design" \
    || fail "cannot make mutant $mutant"
else
  python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
    "$source_root/design.json" "$source_root" > "$design" || fail "cannot read the file list of $source_root/design.json"
fi

# the planted fault: the key SRAMs' gate opens in shift, as a register gate does
if [ -n "$planted" ]; then
  planted_root=$out/planted
  rm -rf "$planted_root"
  mkdir -p "$planted_root" || fail "cannot make $planted_root"
  : > "$design.planted"
  while read -r file; do
    cp "$file" "$planted_root/" || fail "cannot copy $file"
    echo "$planted_root/$(basename "$file")" >> "$design.planted"
  done < "$design"
  target=$planted_root/sram_256x128.sv
  grep -q "\.test_enable (1'b0)," "$target" || fail "no key SRAM gate test enable in $target"
  sed -i "s/\.test_enable (1'b0),/.test_enable (scan_en),/" "$target"
  mv "$design.planted" "$design"
fi

list=$out/files.f
: > "$list"
for file in "$models"/*.v "$source_root"/models/*.sv "$source_root/tb/weft_model.sv" $(cat "$design") \
    "$bench/pulse_monitor.sv" "$bench/test_modes_tb.sv"; do
  [ -f "$file" ] || fail "missing source $file"
  echo "$file" >> "$list"
done

log=$out/test_modes.log
start=$(date +%s)
timeout "$limit" poppy sim -f "$list" -I "$root/tests/top" --top test_modes_tb --seed "$seed" -nospecify \
  --threads 4 --build-threads 4 ${only:++case=$only} > "$log" 2>&1
status=$?
echo "simulation: exit $status after $(( $(date +%s) - start )) s, see $log"
# the planted copy's failures are expected, so they are shown indented and marked
if [ -n "$planted" ]; then
  grep -E '^(PASS|FAIL)' "$log" | head -n 60 | sed 's/^/  planted copy: /'
else
  grep -E '^(PASS|FAIL)' "$log" | head -n 60
fi

result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$result" ]; then
  tail -n 20 "$log"
  fail "no result line (exit $status), see $log"
fi
read -r passed _ failed _ <<< "$result"

if [ -n "$planted" ]; then
  if grep -qx 'FAIL key_sram_clock' "$log"; then
    echo "self-test: key SRAM gate opened in shift: fails as it must ($(grep -E '^key SRAMs:' "$log"))"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "the planted key SRAM gate is not caught"
  echo "0 passed, 1 failed"
  exit 1
fi

if [ -n "$mutant" ]; then
  killers=$(grep -E '^FAIL [a-z_]+$' "$log" | cut -d' ' -f2 | tr '\n' ' ')
  if [ "$failed" -gt 0 ] && [ -n "$killers" ]; then
    echo "mutant $mutant is killed by: $killers($passed cases pass on it)"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "mutant $mutant survives: all $passed cases pass"
  echo "0 passed, 1 failed"
  exit 1
fi

if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "exit $status without a failed case, see $log"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
