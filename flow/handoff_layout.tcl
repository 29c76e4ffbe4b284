source [file join [file dirname [info script]] handoff_setup.tcl]

read_handoff_layout

# abstract
# Every layer is closed over the block, as signals fill met1 to met4 and the
# straps cross it on met5.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef

# netlists
write_verilog $handoff_dir/$top.v
write_verilog -include_pwr_gnd $handoff_dir/${top}_pg.v
