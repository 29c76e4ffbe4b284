#!/usr/bin/env bash
# usage: tests/idft_repipeline/prove.sh WORK REFERENCE REVISED PACKAGE
set -euo pipefail

work=$1
here=$(cd "$(dirname "$0")" && pwd)
export IDFT_REFERENCE=$(realpath "$2")
export IDFT_REVISED=$(realpath "$3")
export IDFT_PACKAGE=$(realpath "$4")
limit=${PROOF_STEP_LIMIT_S:-1800}

# abc hangs where TMPDIR is long
export TMPDIR=/tmp

mkdir -p "$work"
cd "$work"
rm -f ./*.aig ./*.map ./stage1*.log ./lane*.log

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
      echo "proof: $step equivalent" ;;
    'Networks are not equivalent' | 'Networks are NOT EQUIVALENT' | SATISFIABLE)
      echo "proof: $step NOT EQUIVALENT, see $work/$step.log"
      exit 1 ;;
    *)
      echo "proof: $step undecided (${verdict:-no verdict in ${limit} s}), see $work/$step.log"
      exit 1 ;;
  esac
}

start=$SECONDS

# stage 1, the pair counters and the collection registers
miter stage1 0 stage1.aig
expect stage1 "$(run_abc stage1.log "read_aiger stage1.aig; strash; print_stats; dprove -v")"

# weighting, rounding and saturation of each lane, from the sums on
# Frames 0 and 1 start from the reset state. Frame 2 starts from any state, so it stands for every later cycle.
for lane in 0 1; do
  miter arithmetic "$lane" "lane$lane.aig"
  frame_inputs=$(head -1 "lane$lane.aig" | cut -d' ' -f3)

  expect "lane${lane}_reset" "$(run_abc "lane${lane}_reset.log" \
    "read_aiger lane$lane.aig; strash; frames -F 2 -i; strash; print_stats; iprove")"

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

echo "proof: tx_bin_idft equivalent to its previous revision in $((SECONDS - start)) s"
