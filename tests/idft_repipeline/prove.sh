#!/usr/bin/env bash
# usage: tests/idft_repipeline/prove.sh WORK REFERENCE REVISED PACKAGE [stages|smt|miter]
set -euo pipefail

work=$1
here=$(cd "$(dirname "$0")" && pwd)
export IDFT_REFERENCE=$(realpath "$2")
export IDFT_REVISED=$(realpath "$3")
export IDFT_PACKAGE=$(realpath "$4")
limit=${PROOF_STEP_LIMIT_S:-1800}
method=${5:-stages}
case $method in
  stages | smt | miter) ;;
  *) echo "proof: unknown method $method"; exit 1 ;;
esac

# abc hangs where TMPDIR is long
export TMPDIR=/tmp

mkdir -p "$work"
cd "$work"
rm -rf ./*.aig ./*.map ./*.il ./*.sby ./stage1*.log ./lane*

miter() {
  MITER_KIND=$1 MITER_LANE=$2 MITER_OUT=$PWD/$3 nice yosys -q -l "$3.yosys.log" -c "$here/miter.tcl" > /dev/null 2>&1 \
    || { tail -5 "$3.yosys.log"; echo "proof: $3 could not be built"; exit 1; }
  # a register without a start value was not set by the reset
  if [[ $(head -1 "$3" | cut -d' ' -f4) != 0 ]] && ! yosys-abc -c "read_aiger $3; print_latch" | grep -q 'InitDC = 0\.'; then
    echo "proof: $3 holds a register that the reset does not set"
    exit 1
  fi
}

# The verdict is the last result line of a run that ended by itself. A run stopped by the limit has none.
run_abc() {
  local log=$1
  shift
  if timeout "$limit" nice yosys-abc -c "$*" > "$log" 2>&1; then
    grep -o -E 'Networks are (equivalent|not equivalent|NOT EQUIVALENT|UNDECIDED)|^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)' "$log" \
      | tail -1 || true
  fi
}

expect() {
  local step=$1 verdict=$2
  case $verdict in
    'Networks are equivalent' | UNSATISFIABLE)
      echo "proof: $step equivalent ($((SECONDS - step_start)) s)"
      step_start=$SECONDS ;;
    'Networks are not equivalent' | 'Networks are NOT EQUIVALENT' | SATISFIABLE)
      echo "proof: $step NOT EQUIVALENT, see $work/$step.log"
      exit 1 ;;
    *)
      echo "proof: $step undecided (${verdict:-no verdict in ${limit} s}), see $work/$step.log"
      exit 1 ;;
  esac
}

start=$SECONDS
step_start=$SECONDS

# stage 1, the pair counters and the collection registers
miter stage1 0 stage1.aig
expect stage1 "$(run_abc stage1.log "read_aiger stage1.aig; strash; print_stats; dprove -v")"

# weighting, rounding and saturation of each lane, from the sums on
# Frames 0 and 1 start from the reset state.
for lane in 0 1; do
  miter arithmetic "$lane" "lane$lane.aig"
  expect "lane${lane}_reset" "$(run_abc "lane${lane}_reset.log" \
    "read_aiger lane$lane.aig; strash; frames -F 2 -i; strash; print_stats; iprove")"
done

if [[ $method == stages || $method == smt ]]; then
  # Each register stage of a lane is proved with the registers before it as free inputs, and the
  # carry-save tree level by level with the rows entering the level free.
  cut() {
    CUT_SOURCE=$1 CUT_NAME=$2 CUT_REGISTERS=$3 CUT_ROWS=$4 CUT_LANE=$lane CUT_OUT=$PWD/$5 CUT_PACKAGE=$IDFT_PACKAGE \
      nice yosys -q -l "$5.log" -c "$here/lane_cut.tcl" > /dev/null 2>&1 \
      || { grep ERROR "$5.log" | head -3; echo "proof: $5 could not be cut"; exit 1; }
  }
  width() {
    local bits
    bits=$(grep -oP "wire width \K[0-9]+(?= (input|output) [0-9]+ \\\\$2\$)" "$1")
    echo "${bits:-1}"
  }
  check() {
    local step=$1 top=$2 level=$3
    shift 3
    local reads=""
    for design in "$@"; do
      reads+="read_rtlil $design; "
    done
    nice yosys -q -l "$step.yosys.log" -p "$reads read_slang $IDFT_PACKAGE $here/lane_checks.sv --top $top $parameters -G LEVEL=$level; \
      hierarchy -top $top; proc; flatten; opt_clean; chformal -lower; miter -assert $top; hierarchy -top $top; \
      opt -fast; techmap; opt -fast; setundef -undriven -anyseq; aigmap; opt_clean; stat; write_aiger $step.aig" \
      > /dev/null 2>&1 || { grep -i error "$step.yosys.log" | head -5; echo "proof: $step could not be built"; exit 1; }
    expect "$step" "$(run_abc "$step.log" "read_aiger $step.aig; strash; print_stats; dsat -C 2000000")"
  }

  # the same check at word level in SymbiYosys, one step of bounded check on z3
  check_smt() {
    local step=$1 top=$2 level=$3
    shift 3
    {
      printf '[options]\nmode bmc\ndepth 1\n\n[engines]\nsmtbmc z3\n\n[script]\n'
      printf 'read_rtlil %s\n' "$@"
      printf 'read_slang %s lane_checks.sv --top %s %s -G LEVEL=%s\n' "$(basename "$IDFT_PACKAGE")" "$top" "$parameters" "$level"
      printf 'hierarchy -top %s\nprep -top %s\n\n[files]\n%s\n%s\n' "$top" "$top" "$IDFT_PACKAGE" "$here/lane_checks.sv"
      printf '%s\n' "${@/#/$PWD/}"
    } > "$step.sby"
    local verdict=""
    if timeout "$limit" nice sby -f "$step.sby" > "$step.log" 2>&1 || grep -q 'DONE (FAIL' "$step.log"; then
      verdict=$(grep -o -E 'DONE \((PASS|FAIL)' "$step.log" | tail -1)
    fi
    case $verdict in
      'DONE (PASS') expect "$step" UNSATISFIABLE ;;
      'DONE (FAIL') expect "$step" SATISFIABLE ;;
      *) expect "$step" "" ;;
    esac
  }

  carry_save=check
  if [[ $method == smt ]]; then
    carry_save=check_smt
  fi

  for lane in 0 1; do
    stage2="upper_sum upper_carry lower_carry"
    cut "$IDFT_REVISED" current "$stage2" keep "lane${lane}_current.il"
    cut "$IDFT_REVISED" current "$stage2" all "lane${lane}_rows.il"
    cut "$IDFT_REFERENCE" previous "partial_outer partial_inner" none "lane${lane}_previous.il"

    total=$(width "lane${lane}_previous.il" partial_outer)
    rows=$(( $(width "lane${lane}_current.il" row) / total ))
    shift=$(( total - $(width "lane${lane}_current.il" upper_sum) ))
    parameters="-G TOTAL_WIDTH=$total -G SHIFT=$shift -G ROWS=$rows"
    for magnitude in 0 1 2 3; do
      parameters+=" -G SUM_WIDTH$magnitude=$(width "lane${lane}_current.il" sum$magnitude)"
    done

    $carry_save "lane${lane}_terms" check_terms 0 "lane${lane}_current.il"
    levels=$(grep -o 'reduce_level\[[0-9]*\]' "lane${lane}_current.il" | sort -u | wc -l)
    for (( level = 0; level < levels; level++ )); do
      cut "$IDFT_REVISED" current "$stage2" "$level" "lane${lane}_level$level.il"
      $carry_save "lane${lane}_level$level" check_level "$level" "lane${lane}_level$level.il"
    done
    $carry_save "lane${lane}_split" check_split 0 "lane${lane}_rows.il"
    check "lane${lane}_partial" check_partial 0 "lane${lane}_previous.il"
    check "lane${lane}_output" check_output 0 "lane${lane}_current.il" "lane${lane}_previous.il"
  done
else
  for lane in 0 1; do
    frame_inputs=$(head -1 "lane$lane.aig" | cut -d' ' -f3)
    yosys-abc -q "read_aiger lane$lane.aig; strash; frames -F 3; comb; cone -O 2; strash; write_aiger lane${lane}_step.aig" \
      > "lane${lane}_unroll.log"
    python3 "$here/interleave.py" "lane${lane}_step.aig" "lane$lane.aig.map" "$frame_inputs" "lane${lane}_ordered.aig"

    # A wrong revision usually fails within a few conflicts, so a short search runs before the BDDs.
    verdict=$(run_abc "lane${lane}_search.log" "read_aiger lane${lane}_ordered.aig; strash; print_stats; dsat -C 20000")
    if [[ $verdict == UNDECIDED || -z $verdict ]]; then
      verdict=$(run_abc "lane${lane}_step.log" \
        "read_aiger lane${lane}_ordered.aig; strash; collapse -r -v; strash; print_stats; iprove")
    else
      cp "lane${lane}_search.log" "lane${lane}_step.log"
    fi
    expect "lane${lane}_step" "$verdict"
  done
fi

echo "proof: tx_bin_idft equivalent to its previous revision in $((SECONDS - start)) s"
