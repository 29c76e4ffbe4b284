lassign $argv top out sdc view
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

set_thread_count 4

# slow corner first, since the first library sets the units
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# probe and multi-supply cells have no place in a single-supply block
set_dont_use {*probe* *lpflow*}

# the scan twin of an enable flop costs twice the setup of a plain one
set_dont_use {*edfxtp* *edfxbp*}

# registers pair by name with the rtl, and none is merged or dropped as constant
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the unit view only groups the cells by instance, for the counts
if {$view eq "units"} {
  set_keep_hierarchy -all -across
}

# a trial size can be asked for by the environment, whatever the rtl's default
if {[info exists ::env(TAPS)] && $::env(TAPS) ne ""} {
  read_rtl -parameter TAPS=$::env(TAPS)
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

if {$view eq "units"} {
  synthesize
  set counts {}
  set areas {}
  foreach cell [get_cells *] {
    set unit [lindex [split [get_full_name $cell] /] 0]
    if {$unit eq [get_full_name $cell]} {
      set unit $top
    }
    if {![dict exists $areas $unit]} {
      dict set areas $unit 0.0
    }
    dict incr counts $unit
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
  }
  set report [open $out/units.rpt w]
  puts $report [format "%-40s %8s %12s" unit cells area_um2]
  set total 0
  foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-40s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total [dict get $counts $unit]
  }
  puts $report [format "%-40s %8d" total $total]
  close $report
  exit 0
}

# nets kept for the next stepping, which an edit of the routed design taps
set kept {
  u_rx_carrier.freeze_gs_net*
  u_rx_carrier.freeze_lo_net*
  u_rx_carrier.rx_alarm*
  u_tx_synthesis.dac_sat0
  u_tx_synthesis.dac_sat1
  u_reg_file.sticky_we
  u_reg_file.sticky_rd_sel
  u_reg_file.rdata_next[31]
}
foreach pattern $kept {
  set nets [get_nets -quiet $pattern]
  if {![llength $nets]} {
    flow_warning "kept net $pattern is not in the design"
    continue
  }
  set_dont_touch $nets
}

synthesize -stages $out/stages

write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt

# every kept net must reach the netlist under its own name
set missing {}
foreach pattern $kept {
  if {![llength [get_nets -quiet $pattern]]} {
    lappend missing $pattern
  }
}
set report [open $out/kept.rpt w]
puts $report "missing: $missing"
close $report
