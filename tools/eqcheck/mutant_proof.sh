#!/usr/bin/env bash
# usage: tools/eqcheck/mutant_proof.sh NUMBER [top|module]
# exit 0 only when eqcheck proves the mutant equal to the rtl
set -u -o pipefail

number=${1:?usage: mutant_proof.sh NUMBER [top|module]}
level=${2:-top}
case $level in
  top|module) ;;
  *) echo "error: the level is top or module, not $level"; exit 4 ;;
esac

GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
THREADS=${THREADS:-4}
ROUND_UNITS=${ROUND_UNITS:-2}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
FUNC_SDC=${FUNC_SDC:-constraints/weft_tc_func.sdc}
PROOF_DIR=${PROOF_DIR:-build/mutant_proof}
MUTANTS_CSV=${MUTANTS_CSV:-$PROOF_DIR/signoff/mutants/mutants.csv}
EQ_BUDGET=${EQ_BUDGET:-1800}
work=$PROOF_DIR/$level/m$number${RELATION:+_$RELATION}

# libraries
# the slow corner's lvt and rvt cells as synthesis reads them, macros last
if [ -z "${LIB_FILES:-}" ]; then
  mkdir -p $PROOF_DIR/lib
  LIB_FILES=""
  for vt in LVT RVT; do
    for packed in $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib.gz; do
      lib=$PROOF_DIR/lib/$(basename ${packed%.gz})
      [ -s $lib ] || gunzip -c $packed > $lib
      LIB_FILES="$LIB_FILES $lib"
    done
  done
  for vt in LVT RVT; do
    LIB_FILES="$LIB_FILES $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  done
  for macro in fakeregfile_128x64 fakeram_256x128 fakeram_256x64; do
    LIB_FILES="$LIB_FILES $PLATFORM_DIR/lib/NLDM/$macro.lib"
  done
fi

# mutated copy of the rtl
rm -rf $work
mkdir -p $work
python3 tools/eqcheck/apply_mutant.py $MUTANTS_CSV $number $work/rtl --files $work/rtl_files.txt \
  --summary $work/mutant.sh --parameter ROUND_UNITS=$ROUND_UNITS || exit 4
source $work/mutant.sh
cp $work/rtl_files.txt $work/mutant_files.txt
golden_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the module alone gets the parameters that the top gives its instance
if [ $level = top ]; then
  golden_top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
  top=$golden_top
  parameters="ROUND_UNITS=$ROUND_UNITS"
  clocks="['lclk', 'fclk', 'pclk', 'sclk']"
  reset="reset: {lrst_n: 0, frst_n: 0, prst_n: 0, test_mode: 0}"
  sdc=$FUNC_SDC
else
  golden_top=$module
  top=$mutated_module
  parameters=$module_parameters
  clocks="['clk']"
  reset="reset: {rst_n: 0}"
  sdc=$work/module.sdc
  echo "create_clock -name clk -period 804 [get_ports clk]" > $sdc
fi
echo "mutant $number at $level level: $golden_top against $top, parameters: ${parameters:-none}"

# a mutant that changes registers only where nothing reads them needs a relation beyond names
# RELATION=register forces the relation of another register of the same module, as a check that it can fail,
# and RELATION=none leaves the relation out
relation=""
register=${RELATION:-$register}
if [ $level = top ] && python3 -c "import sys; sys.path.insert(0, 'tools/eqcheck'); import relations; \
    sys.exit(('$module', '$register') not in relations.RELATIONS)"; then
  relation=$work/relation.lec
  mkdir -p $work/relation
  python3 tools/eqcheck/relations.py $module $register $instance $work/rtl_files.txt $work/relation $relation \
    --round-units $ROUND_UNITS --renames $work/renames.lec || exit 4
  echo "relation: $(grep -c '^map' $relation) map and $(grep -c '^inv' $relation) inv lines"
fi

# synthesis of the mutant, with the stages as hints
start=$(date +%s)
TOP=$top RTL_FILES="$(cat $work/rtl_files.txt)" SYNTH_LIBS="$LIB_FILES" SYNTH_DIR=$work/synth \
  REPORTS_DIR=$work/reports SYNTH_SDC=$sdc SYNTH_SDC_HELPERS=/opt/signoff SYNTH_THREADS=$THREADS \
  SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*" \
  SYNTH_PARAMETERS="$parameters" $GATESYN tools/eqcheck/mutant_synth.tcl > $work/synth.log 2>&1 \
  || { tail -20 $work/synth.log; exit 5; }
echo "synthesis $(( $(date +%s) - start )) s"

libs=$(printf "'%s', " $(realpath $LIB_FILES))

# gatesyn's reference of the given sources
reference() {
  local golden=$1 out=$2 log=$3
  shift 3
  $GATESYN ref --top $golden ${parameters:+$(printf -- '-G %s ' $parameters)} $(printf -- '--lib %s ' $LIB_FILES) \
    --all-boxes -o $out "$@" > $log 2>&1 || { tail -20 $log; return 5; }
}

# one proof in a folder of its own, against the reference of the given sources
# eqcheck refuses paths through links and inputs in its working folder
prove() {
  local folder=$1 golden=$2 hints=$3 title=$4
  shift 4
  mkdir -p $folder/in
  reference $golden $folder/in/ref.v $folder/ref.log --findings $folder/in/findings.txt "$@" || return 5
  cp $work/synth/$top.v $folder/in/net.v
  cp -r $work/synth/stages $folder/in/stages
  [[ $hints != *.lec* ]] || cp $work/hints/$(basename ${hints//\'/}) $work/hints/source.v* $folder/in/stages/

  # every port is compared, from a reset of all domains in functional mode
  cat > $folder/job.yaml <<END
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$golden'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: reset
$reset
reset_cycles: 8
settle_on: each_clock
golden_x: free
coarse_cells: true
clock: $clocks
control_rule: off
hints: [$hints]
budget_wall_s: $EQ_BUDGET
threads: $THREADS
report_json: report.json
trace_vcd: difference.vcd
END

  local start=$(date +%s)
  (cd $(realpath $folder) && $EQCHECK --config job.yaml > eqcheck.log 2>&1)
  local rc=$?
  grep -v 'search is at work' $folder/eqcheck.log | tail -3
  echo "$title: eqcheck exit $rc after $(( $(date +%s) - start )) s"
  return $rc
}

if [ -z "$relation" ]; then
  prove $work/eqcheck $golden_top "'in/stages'" "mutant $number at $level level" $golden_files
  exit $?
fi

# the relation links the rtl to gatesyn's reference of the mutant with the relation's additions, and the stages
# lead on from there to the netlist
# synthesis's read.v does not serve as that middle: it names its registers by hash, and its link to the netlist
# left the gated register banks and the relation's copies without partner
mkdir -p $work/hints
reference $top $work/hints/source.v $work/source.log $(cat $work/rtl_files.txt) || exit 5
chain_hints() {
  grep -E '^(middle|guide) ' $work/synth/stages/hints.lec
  echo "middle source source.v $top"
  echo "chain source"
  echo "link A source"
  cat $1
}
chain_hints $relation > $work/hints/relation.hints.lec
prove $work/eqcheck $golden_top "'in/stages/relation.hints.lec'" "mutant $number at $level level, with the relation" \
  $golden_files
rc=$?

# the netlist also holds what the relation added or renamed, so it is proved equal to the mutant as written,
# without the relation's additions, too
hints="'in/stages'"
if [ -s $work/renames.lec ]; then
  chain_hints $work/renames.lec > $work/hints/renames.hints.lec
  hints="'in/stages/renames.hints.lec'"
fi
prove $work/extras $top "$hints" "mutant $number, its netlist against the mutant as written" $(cat $work/mutant_files.txt)
extras=$?
if [ $rc -ne 0 ]; then
  exit $rc
fi
exit $extras
