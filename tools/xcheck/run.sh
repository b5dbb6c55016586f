#!/usr/bin/env bash
# usage: tools/xcheck/run.sh [--planted]
# SOURCE_ROOT holds design.json, rtl/ and models/ and is the repository by default. --planted runs on a copy
# whose key memories' clock gates take an enable that stays unknown through the reset, and passes only if
# the gated clock check names them
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_root=${SOURCE_ROOT:-$root}
out=${BUILD_DIR:-${BUILD_ROOT:-$root/build}/xcheck}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cells=$platform/verilog/stdcell
seed=${SEED:-1}
limit=${TIME_LIMIT:-1200}

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

mode=${1:-}
case $mode in
  ""|--planted) ;;
  *) fail "unknown option $mode" ;;
esac

command -v poppy > /dev/null || fail "poppy is not on the path"
[ -f "$source_root/design.json" ] || fail "no design.json in $source_root"
source_root=$(cd "$source_root" && pwd)
mkdir -p "$out" || fail "cannot make $out"

# the planted fault: a register with no reset, loaded only by an access, holds the key memories' gate enable
if [ "$mode" = --planted ]; then
  planted=$out/planted
  rm -rf "$planted"
  mkdir -p "$planted" || fail "cannot make $planted"
  cp -r "$source_root/design.json" "$source_root/rtl" "$source_root/models" "$planted/"
  wrapper=$planted/rtl/sram_256x128.sv
  sed -i 's/^\(\s*\)assign enable = ce && !scan_en;/\1logic planted_enable;\n\n\1always_ff @(posedge clk) begin\n\1  if (ce) begin\n\1    planted_enable <= 1'"'"'b1;\n\1  end\n\1end\n\n\1assign enable = planted_enable \&\& !scan_en;/' "$wrapper"
  grep -q 'assign enable = planted_enable' "$wrapper" || fail "no gate enable to plant the fault in $wrapper"
  source_root=$planted
fi

# kit cells behind the clock wrappers, memory models, then the design in its own order
sources=(
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$source_root"/models/*.sv
)
design=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$source_root/design.json") || fail "cannot read the file list of $source_root/design.json"
while read -r file; do
  sources+=("$source_root/$file")
done <<< "$design"
sources+=("$here/xcheck_tb.sv")

list=$out/files${mode:+_planted}.f
: > "$list"
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
  echo "$file" >> "$list"
done

log=$out/xcheck${mode:+_planted}.log
timeout "$limit" poppy sim -f "$list" --top xcheck_tb --seed "$seed" \
  --threads 4 --build-threads 4 > "$log" 2>&1
status=$?
# the planted copy's failures are expected, so they are shown indented and marked
if [ "$mode" = --planted ]; then
  grep -E '^(MISS|FAIL)' "$log" | sed 's/^/  planted copy: /'
else
  grep -E '^(MISS|FAIL)' "$log"
fi

result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$result" ]; then
  tail -n 20 "$log"
  fail "no result line (exit $status), see $log"
fi
read -r passed _ failed _ <<< "$result"

# assertions of the design itself, which fail on unknown values too
assertions=$(grep '^ERROR' "$log" | grep -v -c 'xcheck_tb\.sv')
if [ "$assertions" -gt 0 ]; then
  awk '/^ERROR/ { keep = !/xcheck_tb\.sv/ } keep && /^(ERROR|  )/ { print } !/^(ERROR|  )/ { keep = 0 }' \
    "$log" | head -n 20
  echo "FAIL $assertions assertion errors of the design"
  failed=$((failed + 1))
elif [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "exit $status without a failed check, see $log"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

if [ "$mode" = --planted ]; then
  named=$(grep -c '^FAIL gated clock u_key[01]\.u_sram\.' "$log")
  if [ "$failed" -gt 0 ] && [ "$named" -eq 2 ]; then
    echo "self-test: key memories' gates enabled from a register without reset: fails as it must, both gates named"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "the planted enable was not caught ($named of 2 gates named)"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
