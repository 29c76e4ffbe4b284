set handoff_dir $::env(CHECK_HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set top ifmux

proc fail {message} {
  puts "HANDOFF VIEWS FAIL: $message"
  exit 1
}

# the block as a top would read it, in the open timer
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $handoff_dir/$top.v
link_design $top
read_spef $handoff_dir/${top}_$corner.spef
read_sdc $handoff_dir/${top}_func_plain.sdc

# every driven net that has a load carries its parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net]] > 0} {
    puts "no parasitics on [get_full_name $net]"
    incr loaded
  }
}
if {$loaded > 0} {
  fail "$loaded loaded nets have no parasitics in ${top}_$corner.spef"
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# the timing models
foreach lib [glob $handoff_dir/${top}_*.lib] {
  read_liberty $lib
}
if {[llength [get_lib_cells */$top]] != [llength [glob $handoff_dir/${top}_*.lib]]} {
  fail "not every timing model holds the cell $top"
}

puts "HANDOFF VIEWS PASS: netlist, SPEF and plain SDC of $corner read together, timing models read"
