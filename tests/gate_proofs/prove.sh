#!/usr/bin/env bash
# usage: tests/gate_proofs/prove.sh [--differs] WORK UNIT [REVISED]
set -euo pipefail

expect=equal
if [[ $1 == --differs ]]; then
  expect=differ
  shift
fi
work=$1
unit=$2
revised=$(realpath "${3:-rtl/$unit.sv}")
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
jobs=${PROOF_JOBS:-4}
step_limit=${PROOF_STEP_LIMIT_S:-600}
search_limit=${PROOF_SEARCH_LIMIT_S:-900}

# cycles from a reset that the search for a difference covers, past the seven stages and a carrier's turn
case $unit in
  rx_carrier | tx_carrier) search_depth=16 ;;
  reg_file) search_depth=6 ;;
  *)
    echo "gate proof: no unit $unit"
    exit 2
    ;;
esac

# memory of each process, so that the parallel runs stay within 16 GB
ulimit -v "${PROOF_MEMORY_KB:-4000000}"

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "${work:?}"/*
cd "$work"
start=$SECONDS

# the previous revision under its own module name
sed "s/^module $unit\b/module ${unit}_previous/" "$root/tests/cases/${unit}_previous.sv" > "${unit}_previous.sv"
grep -q "^module ${unit}_previous" "${unit}_previous.sv"

# Both revisions are read into the harness and flattened, and every clock gate becomes the load enable of the
# registers on its clock.
build() {
  local name=$1
  shift
  cat > "$name.ys" <<END
read_slang $* $here/${unit}_harness.sv ${unit}_previous.sv $revised $root/rtl/clock_gate.sv \
  $root/tests/mutants/clock_gate_cell.sv --top ${unit}_harness --blackboxed-module sky130_fd_sc_hd__sdlclkp_1
hierarchy -top ${unit}_harness
proc
flatten
opt_clean
write_rtlil $name.read.il
END
  yosys -q -l "$name.yosys.log" "$name.ys" > /dev/null 2>&1 \
    || { grep -h ERROR "$name.yosys.log" | head -5; echo "gate proof: $name could not be built"; exit 1; }
  python3 "$here/load_enable.py" "$name.read.il" "$name.il"
}

sby_run() {
  local name=$1 mode=$2 depth=$3 model=$4 limit=$5 engine=${6:-smtbmc yices} top=${unit}_harness
  cat > "$name.sby" <<END
[options]
mode $mode
depth $depth

[engines]
$engine

[script]
read_rtlil $(basename "$model")
prep -top $top

[files]
$model
END
  timeout "$limit" sby -f -d "$name" "$name.sby" > "$name.log" 2>&1 || true
  grep -o 'DONE (PASS\|DONE (FAIL\|DONE (UNKNOWN\|DONE (ERROR' "$name.log" | sed 's/DONE (//' | tail -1
}

# proof model, with the products of the two revisions cut
build model
python3 "$here/cut_products.py" model.il proof.il

# base: every assertion in the first two cycles from the reset
base=$(sby_run base bmc 2 "$work/proof.il" "$step_limit")
echo "base, 2 cycles from reset: ${base:-no verdict in $step_limit s}"

# Induction step, one run for each assertion. The others are assumed in the cycle before, so together the
# runs show that all assertions at once are kept by every cycle.
python3 "$here/focus.py" proof.il assertions.txt
mkdir -p step
export -f sby_run
export work here unit step_limit
step() {
  local cell=$1 name
  name=step/${cell//[^0-9A-Za-z]/_}
  python3 "$here/focus.py" proof.il "$name.il" "$cell"
  line=$(grep -B1 "cell \\\$check $cell\$" proof.il | sed -n 's/.*_harness\.sv:\([0-9]*\)\..*/\1/p')
  echo "$cell (harness line $line) $(sby_run "$name" prove 1 "$work/$name.il" "$step_limit")"
}
export -f step
xargs -a assertions.txt -d '\n' -P "$jobs" -I{} bash -c 'step "$1"' _ {} > step.results
total=$(wc -l < assertions.txt)
passed=$(grep -c ' PASS$' step.results || true)
echo "induction step: $passed of $total assertions kept"
grep -v ' PASS$' step.results | head -5 || true

verdict=undecided
if [[ $base == PASS && $passed == "$total" ]]; then
  verdict=equal
else
  # A difference counts only at the outputs of the real design, products included. Only the last cycle is
  # checked, because a reset held longer moves any earlier difference there, and ABC finds it without first
  # proving the cycles before it equal.
  build search -D OUTPUTS_ONLY
  search=$(sby_run search bmc "$search_depth" "$work/search.il" "$search_limit" "abc bmc3 -S $((search_depth - 1))")
  echo "search at the outputs in cycle $((search_depth - 1)) after reset, products not cut: ${search:-no verdict in $search_limit s}"
  if [[ $search == FAIL ]]; then
    verdict=differ
    grep -h 'Assert failed\|failed assertion\|Reached' search.log | head -3 || true
  fi
fi

echo "gate proof $unit with $(realpath --relative-to="$root" "$revised"): $verdict, expected $expect ($((SECONDS - start)) s)"
[[ $verdict == "$expect" ]]
