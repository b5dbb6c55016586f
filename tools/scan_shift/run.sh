#!/usr/bin/env bash
# usage: tools/scan_shift/run.sh NETLIST CHAIN_REPORT [--broken]
# --broken runs the same shift on a copy whose first scan input is tied low, and passes only if that fails
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:-}
chains=${2:-}
mode=${3:-}
out=${BUILD_DIR:-$root/build/scan_shift}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells=$platform/verilog/stdcell
seed=${SEED:-1}
limit=${TIME_LIMIT:-1800}

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on the path"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain report $chains"
case $mode in
  ""|--broken) ;;
  *) fail "unknown option $mode" ;;
esac
mkdir -p "$out" || fail "cannot make $out"

# chain lengths from the stitching report, one plusarg each
lengths=()
while read -r chain length _; do
  [[ $chain =~ ^[0-9]+$ ]] && lengths+=("+length$chain=$length")
done < "$chains"
[ ${#lengths[@]} -eq 16 ] || fail "$chains gives ${#lengths[@]} chain lengths, not 16"

# the kit's models exist for one threshold voltage only, so the others are copies under their names.
# every flop and latch output gets 50 ps, which keeps zero-delay buffers in the clock trees from racing
models=$out/models
mkdir -p "$models"
for file in SIMPLE INVBUF AO OA; do
  source=$(ls "$cells"/asap7sc7p5t_${file}_RVT_TT_*.v 2>/dev/null | head -n 1)
  [ -f "$source" ] || fail "no $file models in $cells"
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source" > "$models/${file}_$vt.v"
  done
done
source=$(ls "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -n 1)
[ -f "$source" ] || fail "no sequential models in $cells"
for vt in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.05) (\2, /' "$source" > "$models/SEQ_$vt.v"
  # the primitives are shared, so only the first copy keeps them
  [ $vt = R ] || sed -i '/^primitive/,/^endprimitive/d' "$models/SEQ_$vt.v"
done
grep -q 'buf #(0.05) (QN' "$models/SEQ_R.v" || fail "the flop models have no output buffer to delay"

design=$netlist
if [ "$mode" = --broken ]; then
  design=$out/broken.v
  sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' "$netlist" > "$design"
  cmp -s "$netlist" "$design" && fail "no scan input to break in $netlist"
fi

list=$out/files.f
: > "$list"
for file in "$models"/*.v "$root"/models/*.sv "$design" "$here/scan_shift_tb.sv"; do
  echo "$file" >> "$list"
done

log=$out/scan_shift${mode:+_broken}.log
timeout "$limit" poppy sim -f "$list" --top scan_shift_tb --seed "$seed" -nospecify \
  --threads 4 --build-threads 4 "${lengths[@]}" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|MISS)' "$log" | head -n 40
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$result" ]; then
  tail -n 20 "$log"
  fail "no result line (exit $status), see $log"
fi
read -r passed _ failed _ <<< "$result"

if [ "$mode" = --broken ]; then
  if [ "$failed" -gt 0 ] && [ "$status" -ne 0 ]; then
    echo "the broken netlist fails, as it must ($failed chain failed, exit $status)"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "the broken netlist was not caught"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$result"
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ] && [ "$passed" -eq 16 ]
