source [file join [file dirname [info script]] settings.tcl]

set source_dir [setting_from_env HANDOFF_SOURCE $results]
set handoff_dir [setting_from_env HANDOFF_DIR $flow_root/build/handoff]
set work_dir [setting_from_env HANDOFF_WORK $handoff_dir/work]

# A buffered port leaves its old name on the inner net behind the buffer, and
# write_verilog renames such a net in its own file only, so the SPEF and the
# SDC would name it otherwise. Every port net takes its port's name before
# any view is written, and the inner net the name that write_verilog gives.
proc name_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    if {[llength [$net getBTerms]] > 1} {
      error "net [$net getName] joins several ports"
    }
    set holder [$block findNet $name]
    if {$holder ne "NULL"} {
      set inner_name net_[string map {[ _ ] _} $name]
      if {[$block findNet $inner_name] ne "NULL"} {
        error "net name $inner_name is taken"
      }
      $holder rename $inner_name
    }
    $net rename $name
    incr renamed
  }
  puts "port nets renamed: $renamed"
}

proc read_handoff_layout {} {
  read_db $::source_dir/final.odb
  name_port_nets
}
