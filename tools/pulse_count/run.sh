#!/usr/bin/env bash
# usage: [SDF=FILE] tools/pulse_count/run.sh NETLIST CHAIN_REPORT [--swapped]
# edges are counted at the three clock controllers' outputs and on every net of the ungated trees that drives
# clock pins or clock gates. a gated branch passes no pulse while its enable is low, so no net behind a gate is
# counted
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${1:-}
chains=${2:-}
mode=${3:-}
out=$(realpath -m "${BUILD_DIR:-$root/build/pulse_count}")
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells=$platform/verilog/stdcell
sdf=${SDF:-}
seed=${SEED:-1}
limit=${TIME_LIMIT:-900}
macros="fakeregfile_128x64 fakeram_256x128 fakeram_256x64"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on the path"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain report $chains"
[ -z "$sdf" ] || [ -f "$sdf" ] || fail "no delay file $sdf"
case $mode in
  ""|--swapped) ;;
  *) fail "unknown option $mode" ;;
esac
name=zero_delay
[ -n "$sdf" ] && name=sdf_$(basename "$sdf" .sdf)
[ "$mode" = --swapped ] && name=${name}_swapped
run=$out/$name
mkdir -p "$run" || fail "cannot make $run"

# a full load is the longest chain
shift_length=0
chain_count=0
while read -r chain length _; do
  if [[ $chain =~ ^[0-9]+$ ]]; then
    chain_count=$((chain_count + 1))
    [ "$length" -gt "$shift_length" ] && shift_length=$length
  fi
done < "$chains"
[ $chain_count -eq 16 ] || fail "$chains gives $chain_count chain lengths, not 16"

# model copies under each threshold voltage's names, as in the scan-shift simulation. without delays
# from a file, every flop and latch output gets 50 ps, which keeps zero-delay buffers in the clock
# trees from racing the enables
models=$run/models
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
output_delay='s/^\(\s*\)buf (\(QN\?\), /\1buf #(0.05) (\2, /'
[ -n "$sdf" ] && output_delay=
for vt in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e "$output_delay" "$source" > "$models/SEQ_$vt.v"
  [ $vt = R ] || sed -i '/^primitive/,/^endprimitive/d' "$models/SEQ_$vt.v"
done
if [ -z "$sdf" ]; then
  grep -q 'buf #(0.05) (QN' "$models/SEQ_R.v" || fail "the flop models have no output buffer to delay"
fi

# the planted fault exchanges the two capture selects at their loads, and the run passes only if the bench fails
design=$netlist
if [ "$mode" = --swapped ]; then
  design=$run/swapped.v
  sed -e 's/(test_capture_lclk)/(@lclk@)/' -e 's/(test_capture_fclk)/(test_capture_lclk)/' \
      -e 's/(@lclk@)/(test_capture_fclk)/' "$netlist" > "$design"
  swapped=$(diff "$netlist" "$design" | grep -c '^>')
  [ "$swapped" -ge 2 ] || fail "no capture select to swap in $netlist"
  echo "capture selects swapped on $swapped pins"
fi

# every clock pin and the domain it is traced to
lefs=()
for file in "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef; do
  lefs+=(--lef "$file")
done
for macro in $macros; do
  lefs+=(--lef "$platform/lef/$macro.lef")
done
python3 "$root/scripts/clock_sinks.py" --netlist "$design" "${lefs[@]}" --table "$run/nets.txt" --probes "$run/probes.svh" \
  || fail "cannot trace the clock pins"

list=$run/files.f
: > "$list"
for file in "$models"/*.v "$root"/models/*.sv "$design" "$here/pulse_count_tb.sv"; do
  echo "$file" >> "$list"
done

# with a delay file the max values replace the 50 ps, and the timing checks stay off so that no
# violation turns a clock enable unknown
timing=(-nospecify)
if [ -n "$sdf" ]; then
  timing=(-sdf "max:pulse_count_tb.dut=$sdf" -sdf_mtm max -notimingchecks -sdf_macro $(echo $macros | tr ' ' ,))
fi

log=$run/pulse_count.log
start=$(date +%s)
timeout "$limit" poppy sim -f "$list" -I "$run" --top pulse_count_tb --seed "$seed" "${timing[@]}" \
  --threads 4 --build-threads 4 +shift="$shift_length" +nets="$run/nets.txt" > "$log" 2>&1
status=$?
echo "simulation: $(( $(date +%s) - start )) s, exit $status"
grep -E '^(PASS|FAIL|MISS)|entered|probes' "$log" | head -n 60
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$result" ]; then
  tail -n 20 "$log"
  fail "no result line (exit $status), see $log"
fi
read -r passed _ failed _ <<< "$result"
if [ -n "$sdf" ]; then
  annotation=$(grep -m 1 '^\[sdf\]' "$log")
  echo "${annotation:0:200}"
  [[ $annotation =~ cells\ ([0-9]+)/([0-9]+)\ matched ]] && [ "${BASH_REMATCH[1]}" -gt 0 ] \
    && [ "${BASH_REMATCH[1]}" = "${BASH_REMATCH[2]}" ] && [[ $annotation == *"parse errors 0"* ]] \
    || fail "the delays of $sdf were not annotated in full"
fi

if [ "$mode" = --swapped ]; then
  if [ "$failed" -gt 0 ] && [ "$status" -ne 0 ]; then
    echo "the swapped netlist fails, as it must ($failed windows failed, exit $status)"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "the swapped netlist was not caught"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$result"
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ] && [ "$passed" -eq 11 ]
