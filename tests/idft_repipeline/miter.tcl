# usage: MITER_KIND=stage1|arithmetic MITER_LANE=N MITER_OUT=FILE IDFT_REFERENCE=SV IDFT_REVISED=SV IDFT_PACKAGE=SV yosys -c miter.tcl
set kind $::env(MITER_KIND)
set out $::env(MITER_OUT)

# both revisions declare tx_bin_idft, so each is renamed as soon as it is read
yosys read_slang --ignore-assertions $::env(IDFT_PACKAGE) $::env(IDFT_REFERENCE) --top tx_bin_idft
yosys rename tx_bin_idft previous
yosys read_slang --ignore-assertions $::env(IDFT_PACKAGE) $::env(IDFT_REVISED) --top tx_bin_idft
yosys rename tx_bin_idft current
yosys proc
yosys opt_clean

yosys select -assert-none t:\$*latch*

# Both designs start in the state that four cycles of reset leave behind. A register that the
# reset does not set keeps an unknown start value, which the proof script refuses.
yosys sim -clock clk -resetn rst_n -rstlen 4 -n 2 -w previous
yosys sim -clock clk -resetn rst_n -rstlen 4 -n 2 -w current

# cut points
switch $kind {
  stage1 {
    yosys expose w:lane_path?*?.magnitude_path?*?.sum
    yosys delete -port w:v0 w:v1
  }
  arithmetic {
    set lane $::env(MITER_LANE)
    yosys expose -input w:lane_path?${lane}?.magnitude_path?*?.sum
    yosys delete -port w:v[expr {1 - $lane}] w:pair_out
  }
  default {
    error "unknown miter kind $kind"
  }
}
yosys opt_clean

# Reset is read as a synchronous clear with a transparent output, which is how the
# asynchronous clear looks at the clock edges.
yosys async2sync
yosys miter -equiv -flatten -ignore_gold_x previous current miter
yosys hierarchy -top miter

# An x left by an index out of range becomes a free input, which can only make the proof harder.
yosys setundef -anyseq
yosys opt -full
yosys wreduce
yosys peepopt
yosys opt_clean
yosys techmap
yosys setundef -anyseq
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -map $out.map $out
