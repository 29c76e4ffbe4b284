#!/usr/bin/env bash
# usage: tests/mutants/prove_unit.sh [--differs] WORK UNIT PATCH
set -euo pipefail

expect=equal
if [[ $1 == --differs ]]; then
  expect=differ
  shift
fi
work=$1
unit=$2
patch=$3

# yosys holds bit-blasted copies of both designs in memory
limit="prlimit --as=${PROOF_MEMORY_BYTES:-16000000000}"

# mutated copy of the rtl
mkdir -p "$work"
rm -rf "$work/rtl"
mkdir "$work/rtl"
cp rtl/*.sv "$work/rtl/"
(cd "$work" && patch -p0 -s --no-backup-if-mismatch) < "$patch"

sources() {
  local folder=$1
  shift
  for name in "$@"; do
    echo -n "$folder/$name.sv "
  done
}

# Both designs are flattened and their assertions dropped. An x of a mux that proc leaves is removed by opt, and
# what remains (the unused arguments of constant functions) is set to 0.
read_design() {
  cat <<END
read_slang $3 --top $2 $4
hierarchy -top $2
proc
chformal -remove
flatten
$5
rename $2 $1
design -stash $1
END
}

# transmit line: one miter of the ports, proved from a reset over the first rising edge
prove_transmit_line() {
  local units="frame_timer clock_gate delay_line"
  local extra="tests/mutants/sram_box.sv tests/mutants/clock_gate_cell.sv tests/mutants/transmit_line.sv"

  # The SRAM is cut out. Its read data becomes an input that both designs share, and its pins are compared as
  # outputs, so the proof also covers what the macro is given.
  local cut="expose w:u_delay_line.sram_clk w:u_delay_line.sram_csb w:u_delay_line.sram_web
expose w:u_delay_line.sram_addr w:u_delay_line.word_held
expose -input w:u_delay_line.read_word
delete t:sram_512x32
opt -full"

  {
    read_design gold transmit_line "" "$(sources rtl $units)$extra" "$cut"
    read_design gate transmit_line "-D INVERT_BYPASS" "$(sources "$work/rtl" $units)$extra" "$cut"
    cat <<END
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter_ports
hierarchy -top miter_ports
setundef -zero
write_rtlil $work/miter.il
END
  } > "$work/miter.ys"
  $limit yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1

  cat > "$work/aig.ys" <<END
read_rtlil $work/miter.il
read_verilog -sv -formal tests/mutants/transmit_line_harness.sv
hierarchy -top transmit_line_harness
proc
flatten
clk2fflogic
opt -full
techmap
opt -fast
setundef -zero
dffunmap
aigmap
opt_clean
write_aiger -zinit -map $work/harness.aim $work/harness.aig
END
  $limit yosys -q -l "$work/aig.log" "$work/aig.ys" > /dev/null 2>&1

  $limit yosys-abc -c "read_aiger $work/harness.aig; print_stats; strash; dprove -v; write_cex -a $work/trace.aiw" \
    > "$work/abc.log" 2>&1 || true
  grep -h 'Networks are\|was asserted\|i/o =' "$work/abc.log" || true
  if grep -q 'Networks are equivalent' "$work/abc.log"; then
    verdict=equal
  elif grep -q 'NOT EQUIVALENT\|was asserted' "$work/abc.log"; then
    verdict=differ
  fi
}

# Return front end, in two checks. Each register of the unit has an asynchronous reset, and the mutant's register
# takes a reset value at the first edge of a reset, so the state after a reset does not depend on what came
# before it. The first check runs from a reset: the outputs must agree in every cycle and every register must
# agree once the mutant's difference has left the pipeline. The second check shows that, outside a reset, equal
# registers stay equal. Together they cover every run that begins with a reset.
prove_return_front() {
  local units="ifmux_coeffs_pkg frame_timer polyphase_lane rx_analysis rx_bin_dft"
  local front="tests/mutants/return_front.sv"
  local running="tests/mutants/return_front.sv tests/mutants/return_front_running.sv"

  # The frame counter is the same in both designs and no mutant touches it, so its outputs are cut into inputs
  # that both share. Any count is allowed, which includes the real one. The logic that the two designs have in
  # common then merges into one copy.
  {
    read_design gold return_front "" "$(sources rtl $units)$front" "expose -input w:fc w:frame_index"
    read_design gate return_front "" "$(sources "$work/rtl" $units)$front" "expose -input w:fc w:frame_index"
    cat <<END
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
expose -dff gold gate
async2sync
miter -equiv -flatten -make_outputs gold gate miter_state
hierarchy -top miter_state
opt -full
setundef -zero
write_rtlil $work/miter.il
END
  } > "$work/miter.ys"
  $limit yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1

  cat > "$work/reset.sby" <<END
[options]
mode bmc
depth 8

[engines]
smtbmc yices

[script]
read_rtlil miter.il
read_verilog -sv -formal return_front_harness.sv
prep -top return_front_harness

[files]
$work/miter.il
tests/mutants/return_front_harness.sv
END
  $limit sby -f -d "$work/reset" "$work/reset.sby" > "$work/reset.log" 2>&1 || true
  grep -h 'summary\|DONE' "$work/reset.log" || true

  {
    read_design gold return_front_running "" "$(sources rtl $units)$running" "async2sync
opt -full"
    read_design gate return_front_running "" "$(sources "$work/rtl" $units)$running" "async2sync
opt -full"
    cat <<END
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_induct
equiv_status -assert
END
  } > "$work/running.ys"
  local outside=unproved
  if $limit yosys -q -l "$work/running.log" "$work/running.ys" > /dev/null 2>&1; then
    outside=proved
  fi
  grep -h 'Of those cells' "$work/running.log" || true
  echo "outside a reset: $outside"

  if grep -q 'DONE (FAIL' "$work/reset.log"; then
    verdict=differ
  elif grep -q 'DONE (PASS' "$work/reset.log" && [[ $outside == proved ]]; then
    verdict=equal
  fi
}

verdict=undecided
case $unit in
  transmit_line) prove_transmit_line ;;
  return_front) prove_return_front ;;
  *)
    echo "prove_unit: no unit $unit"
    exit 2
    ;;
esac

echo "mutant proof $unit with $patch: $verdict, expected $expect"
[[ $verdict == "$expect" ]]
