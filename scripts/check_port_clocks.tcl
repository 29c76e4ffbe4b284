proc check_failure {message} {
  puts "PORT CLOCKS FAIL: $message"
  exit 1
}

foreach name {CHECK_LAYOUT CHECK_REPORT CHECK_WORK SRAM_LEF PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_failure "$name is not set"
  }
}
set layout $::env(CHECK_LAYOUT)
set work $::env(CHECK_WORK)
set kit $::env(PDK_ROOT)/sky130A
set cells $kit/libs.ref/sky130_fd_sc_hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lib $kit/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
set sdc [file normalize constraints/ifmux_func.sdc]
foreach file [list $layout $::env(SRAM_LEF) $sram_lib $sdc] {
  if {![file readable $file]} {
    check_failure "no file $file"
  }
}
file mkdir $work

# views
# The SRAM has a typical view only, so both corners read it.
set corners {slow fast}
set corner_lib {slow ss_100C_1v60 fast ff_n40C_1v95}
set corner_rules {slow max fast min}
define_corners {*}$corners
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
read_lef $::env(SRAM_LEF)
foreach corner $corners {
  read_liberty -corner $corner $cells/lib/sky130_fd_sc_hd__[dict get $corner_lib $corner].lib
  read_liberty -corner $corner $sram_lib
}
read_def $layout

# parasitics by the kit's rules, maximum for the slow corner and minimum for the fast one
# Extraction takes most of the run, so a SPEF newer than the layout is kept.
define_process_corner -ext_model_index 0 X
foreach corner $corners {
  set spef $work/$corner.spef
  if {[file exists $spef] && [file mtime $spef] > [file mtime $layout]} {
    continue
  }
  set rules $kit/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
  if {![file readable $rules]} {
    check_failure "no extraction rules $rules"
  }
  extract_parasitics -ext_model_file $rules
  write_spef $spef.part
  file rename -force $spef.part $spef
}
foreach corner $corners {
  read_spef -corner $corner $work/$corner.spef
}

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $sdc

# registers on the paths of each port group
set groups {
  converter_in {adc_data0[*] adc_data1[*]}
  converter_out {dac_data0[*] dac_data1[*]}
  carrier_in {car_tx*}
  carrier_out {car_rx* car_frame}
  register_in {reg_req reg_we reg_addr[*] reg_wdata[*]}
  register_out {reg_rdata[*] reg_ack}
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
}
set clock_pin_names {CLK clk0}

proc port_registers {ports} {
  set pins {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend pins {*}[get_fanout -from $port -endpoints_only]
    } else {
      lappend pins {*}[get_fanin -to $port -startpoints_only]
    }
  }
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    foreach name $::clock_pin_names {
      set clock_pin [get_pins -quiet $inst/$name]
      if {$clock_pin ne ""} {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  return [dict keys $found]
}

# late arrival of the rising edge, as the timer reports it with derates
proc rising_arrivals {pin corner} {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  return [regexp -all -inline {\((\w+) \^\) r [-0-9.]+:([-0-9.]+)} $text]
}

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-14s %-6s %-6s %9s %8s %8s %8s %8s" group clock corner registers min_ns mean_ns max_ns skew_ns]
foreach {group patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    check_failure "no ports match $patterns"
  }
  set registers [port_registers $ports]
  if {[llength $registers] == 0} {
    check_failure "no registers on the paths of $group"
  }
  foreach corner $corners {
    set times {}
    foreach pin $registers {
      set arrivals [rising_arrivals $pin $corner]
      if {[llength $arrivals] == 0} {
        check_failure "$pin has no clock arrival at the $corner corner"
      }
      foreach {all clock time} $arrivals {
        if {$time <= 0.0} {
          check_failure "$pin gets $clock at $time ns at the $corner corner, so the clock is not propagated"
        }
        dict lappend times $clock $time
      }
    }
    dict for {clock list} $times {
      set count [llength $list]
      set least [tcl::mathfunc::min {*}$list]
      set most [tcl::mathfunc::max {*}$list]
      set mean [expr {[tcl::mathop::+ {*}$list] / $count}]
      puts $report [format "%-14s %-6s %-6s %9d %8.3f %8.3f %8.3f %8.3f" \
        $group $clock $corner $count $least $mean $most [expr {$most - $least}]]
    }
  }
}
close $report
puts [exec cat $::env(CHECK_REPORT)]
puts "PORT CLOCKS PASS: every port group has registers with a propagated clock at both corners"
