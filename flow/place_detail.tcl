source [file join [file dirname [info script]] settings.tcl]

read_design_views
read_db $results/6_scan_stitch.odb
read_timing_setup
set_thread_count $threads

set block [ord::get_db_block]
set report_dir $results/reports
file mkdir $report_dir

set_npc_padding

# legalize, repair, legalize again
detailed_placement
estimate_parasitics -placement
repair_design

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# port buffers
# Every port that switches gets a buffer of its own at the pin, after
# placement so that the placed logic stays where timing left it. The clock
# ports feed their trees, and cts.tcl rebuilds the scan_en tree.
proc is_buffer_master {master} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv)_[0-9]+$} [$master getName]]
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $port_buffer_skip} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![is_buffer_master [[$iterm getInst] getMaster]]} {
      set bare 1
    }
  }
  if {!$bare || [llength [$net getITerms]] == 0} {
    continue
  }
  set index [llength $port_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] port_buffer_$index]
  # The port's name stays on the net at the pin. Left on the net behind the
  # buffer, it joins that net to the port in any netlist written from the
  # layout, which then shows loops and fighting drivers.
  if {[$net getName] eq $name} {
    $net rename port_buffer_net_$index
    set port_net [odb::dbNet_create $block $name]
  } else {
    set port_net [odb::dbNet_create $block port_buffer_net_$index]
  }
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  lassign [box_centre [$bterm getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
}
global_connect
puts "port buffers: [llength $port_buffers]"

# tie cells at the macro pins
# The SRAM's unused read port is tied off pin by pin. A tie that stays where
# global placement left it can lie hundreds of microns from its pin, and the
# long wire breaks the antenna rule at the pin. Each tie is moved to its pin,
# and into the region that holds the pin, so legalization keeps it close.
proc group_at {x y} {
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

set macro_ties {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set tie [$driver getInst]
      if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__$spare_tie" || [llength [$net getITerms]] != 2} {
        continue
      }
      lassign [box_centre [$iterm getBBox]] x y
      $tie setLocation $x $y
      set group [group_at $x $y]
      if {$group ne "NULL" && [$tie getGroup] eq "NULL"} {
        $group addInst $tie
      }
      lappend macro_ties $tie
    }
  }
}
puts "macro pin ties: [llength $macro_ties]"

# SRAM address and mask pins
# Each gets a buffer of its own at the pin, so that the edge there is as sharp as the kit's cells make it. Its
# output net stays a few microns long and no repair touches it.
set sram_pin_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set buffered 0
    foreach pattern $sram_buffered_pins {
      if {[string match $pattern $pin]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      continue
    }
    set index [llength $sram_pin_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_pin_buffer_cell] sram_pin_buffer_$index]
    set pin_net [odb::dbNet_create $block sram_pin_net_$index]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    lassign [box_centre [$iterm getBBox]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [group_at $x $y]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    lappend sram_pin_buffers $buffer
  }
}
global_connect
puts "SRAM pin buffers: [llength $sram_pin_buffers]"

detailed_placement

# Repair may otherwise resize or remove the port buffers, and route repair
# splits a tie with a long wire into new ties that keep the wire.
foreach inst [concat $port_buffers $macro_ties $sram_pin_buffers] {
  set_dont_touch [get_cells [$inst getName]]
}
foreach buffer $sram_pin_buffers {
  set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
}
set tie_reach {}
foreach tie $macro_ties {
  set far 0.0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_centre [$tie getBBox]] tx ty
    foreach load [$net getITerms] {
      lassign [box_centre [$load getBBox]] lx ly
      set far [expr {max($far, (abs($lx - $tx) + abs($ly - $ty)) / double($dbu))}]
    }
  }
  lappend tie_reach [list $far [$tie getName]]
}
set tie_reach [lsort -real -decreasing -index 0 $tie_reach]
puts "macro pin ties, farthest: [lrange $tie_reach 0 4]"
if {[catch {check_placement -verbose} message]} {
  stage_failure "placement not legal: $message"
}

# supplies on their rails
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    stage_failure "power grid of $net: $message"
  }
}

# congestion of the legal placement, without the markers of the global stage
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -allow_congestion -congestion_report_file $report_dir/place_detail_congestion.rpt

# timing at ss with placement parasitics and on-chip variation
# The constraints carry the same derate; it is set again so that this report
# holds 5% whatever constraints file the flow is given.
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late [expr {1.0 + $timing_derate}]
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > $report_dir/place_detail_setup.rpt

# worst paths by unit
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {![regexp {^(.*)/[^/]+$} $name -> inst]} {
    return port
  }
  if {[regexp {^([^.]+)\.} $inst -> unit]} {
    return $unit
  }
  return top
}

array set unit_count {}
array set unit_worst {}
set path_ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $unit_report_slack]
set report [open $report_dir/place_detail_paths_by_unit.rpt w]
puts $report [format "%-28s %-28s %6s %9s" from to paths worst_ns]
foreach path_end $path_ends {
  # the pins run back from the endpoint to the clock source; the launch is at a register's clock pin
  set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
  set start [lindex $pins end]
  foreach pin $pins {
    if {[string match */CLK $pin]} {
      set start $pin
    }
  }
  set slack [expr {[$path_end slack] * 1e9}]
  set key "[unit_of $start] [unit_of [lindex $pins 0]]"
  set unit_count($key) [expr {[info exists unit_count($key)] ? $unit_count($key) + 1 : 1}]
  if {![info exists unit_worst($key)] || $slack < $unit_worst($key)} {
    set unit_worst($key) $slack
  }
}
set ranked {}
foreach key [array names unit_count] {
  lappend ranked [list $unit_worst($key) $key]
}
foreach entry [lsort -real -index 0 $ranked] {
  set key [lindex $entry 1]
  puts $report [format "%-28s %-28s %6d %9.3f" [lindex $key 0] [lindex $key 1] $unit_count($key) $unit_worst($key)]
}
close $report
puts [exec cat $report_dir/place_detail_paths_by_unit.rpt]

set worst [sta::worst_slack_cmd max]
puts [format "placed setup WNS %.3f ns against %.3f ns: %s" [expr {$worst * 1e9}] $setup_wns_limit \
  [expr {$worst * 1e9 >= $setup_wns_limit ? "met" : "missed"}]]

save_stage 7_place_detail
