source [file join [file dirname [info script]] handoff_setup.tcl]

# corner views
set typical_lib $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set extraction_rules_typical $pdk/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set corner_views [dict create \
  ss_100C_1v60 [list $slow_lib $extraction_rules_slow] \
  tt_025C_1v80 [list $typical_lib $extraction_rules_typical] \
  ff_n40C_1v95 [list $fast_lib $extraction_rules_fast]]
set corner [setting_from_env HANDOFF_CORNER tt_025C_1v80]
set mode [setting_from_env HANDOFF_MODE func]
lassign [dict get $corner_views $corner] corner_lib corner_rules

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output, which hides hold misses at the top.
read_liberty $corner_lib
read_liberty $sram_lib
read_handoff_layout

# parasitics
set spef $handoff_dir/${top}_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $corner_rules
  write_spef $spef
}
read_spef $spef

# constraints
# The register for each port budget is chosen on the extracted wires, so the
# SDC is read after them.
set ::clock_tree_built 1
read_sdc $work_dir/${top}_${mode}_model.sdc
if {$mode eq "func"} {
  write_sdc -no_timestamp $work_dir/${top}_func_$corner.sdc
}

# timing at this corner
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name ${top}_${mode}_$corner $handoff_dir/${top}_${mode}_$corner.lib
