# usage: CUT_SOURCE=SV CUT_PACKAGE=SV CUT_LANE=N CUT_NAME=NAME CUT_REGISTERS='NAME...' CUT_ROWS=none|keep|all|LEVEL CUT_OUT=FILE yosys -c lane_cut.tcl
set lane $::env(CUT_LANE)
set name $::env(CUT_NAME)
set path "lane_path\[$lane\]"
set out $::env(CUT_OUT)

yosys read_slang --ignore-assertions $::env(CUT_PACKAGE) $::env(CUT_SOURCE) --top tx_bin_idft
yosys rename tx_bin_idft $name
yosys proc
yosys flatten
yosys opt_clean
yosys select -assert-none t:\$*latch*

# Every register is cleared by rst_n in both revisions, so each step is proved with the reset
# released. The cleared state is covered by the reset frames of the miter proof.
yosys delete -port w:rst_n
yosys connect -set rst_n 1'1
yosys opt -fast -nosdff -nodffe
yosys select -assert-none t:\$adff t:\$aldff t:\$dffsr t:\$adffe t:\$aldffe t:\$sdff

# Each register of the lane is mapped to a pair of wires, its next state and its value, and
# both become ports. A cut on the register output net instead would also cut its aliases (a term
# shifted by zero, the output port).
set file [open $out.cut.v w]
puts $file {module \$dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  wire [WIDTH-1:0] next;
  wire [WIDTH-1:0] held;
  assign next = D;
  assign Q = held;
endmodule}
close $file

set registers {}
for {set magnitude 0} {$magnitude < 4} {incr magnitude} {
  lappend registers [list sum$magnitude "$path.magnitude_path\[$magnitude\].sum"]
}
foreach register [list value {*}$::env(CUT_REGISTERS)] {
  lappend registers [list $register $path.$register]
}
set selection {}
foreach register $registers {
  lappend selection "c:\$driver\$[lindex $register 1]"
}
yosys select -assert-count [llength $registers] {*}$selection
yosys techmap -map $out.cut.v {*}$selection

yosys cd $name
foreach register $registers {
  lassign $register port cell
  yosys rename "\$driver\$$cell.next" ${port}_next
  yosys rename "\$driver\$$cell.held" $port
}
yosys cd
foreach register $registers {
  set port [lindex $register 0]
  yosys expose w:${port}_next
  yosys expose -input w:$port
}

# rows of the current revision, free from the selected level on
switch $::env(CUT_ROWS) {
  none {}
  keep {}
  all {
    yosys cutpoint w:$path.row
  }
  default {
    yosys cutpoint w:$path.reduce_level?$::env(CUT_ROWS)?.compress?*?.*
  }
}
if {$::env(CUT_ROWS) ne "none"} {
  yosys expose w:$path.row
  yosys cd $name
  yosys rename $path.row row
  yosys cd
}

# only the cut lane is kept, and it must hold no register
yosys delete -port $name/w:v0 $name/w:v1 $name/w:pair_out $name/w:sum?_next
yosys opt_clean
yosys select -assert-none t:\$*dff* t:\$mem*
yosys write_rtlil $out
