source [file join [file dirname [info script]] settings.tcl]

read_corner_views
read_db $results/7_place_detail.odb
read_timing_setup
set_thread_count $threads

set block [ord::get_db_block]
set report_dir $results/reports
file mkdir $report_dir

set_npc_padding

# clock gates beside their registers
# Placement leaves a gate near its enable logic, and the registers of one
# gated group can lie across half the die (the stage registers of the shared
# receive datapath span 900 x 1,100 um). A gate that drives them all needs a
# deep tree of its own, which the tree builder then balances by reaching the
# gates early and the free registers late. Each gate of registers is
# therefore copied for each compact cluster of its clock pins: the pins are
# split in halves along the longer side of their box until a part has at most
# $gate_copy_size pins within $gate_copy_span um of half-perimeter, and each
# part gets its own copy of the gate, on the same clock, enable and test
# enable, at the mean place of its pins. The first part keeps the gate of the
# netlist. Gates of SRAM clocks stay beside the macro's buffered pins.
proc split_clock_pins {pins size span} {
  set xs [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count [llength $pins]
  if {$count < 2 || ($count <= $size && $width + $height <= $span)} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {$count / 2}]
  return [concat [split_clock_pins [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_clock_pins [lrange $sorted $half end] $size $span]]
}

set dbu [$block getDbUnitsPerMicron]
set gate_copies 0
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pins {}
      break
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      stage_failure "clock pin [[$iterm getInst] getName] of gate [$inst getName] is not placed"
    }
    lappend pins [list $iterm $x $y]
  }
  if {[llength $pins] == 0} {
    continue
  }
  set parts [split_clock_pins $pins $gate_copy_size [expr {$gate_copy_span * $dbu}]]
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      foreach name {CLK GATE SCE} {
        [$gate findITerm $name] connect [[$inst findITerm $name] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach pin $part {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    set count [llength $part]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap pin $part {lindex $pin 1}]] / $count}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap pin $part {lindex $pin 2}]] / $count}]
    $gate setLocation $mean_x $mean_y
    $gate setPlacementStatus PLACED
    incr index
  }
  incr moved_gates
}
puts "clock gates moved to their registers: $moved_gates, copies made: $gate_copies"
set pinned {}
foreach inst [$block getInsts] {
  if {[string match sram_pin_buffer_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend pinned $inst
  }
}
detailed_placement
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# farthest register of each gate, after legalizing
set farthest 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [[$inst findITerm GCLK] getAvgXY] ok gate_x gate_y
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    lassign [$iterm getAvgXY] ok x y
    set farthest [expr {max($farthest, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
}
puts [format "farthest clock pin from its gate: %.1f um" [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]

# clock trees
# The trees get no non-default rule: with one, in other blocks of this kit,
# repair after the tree stopped on a database error and global routing on a
# heap error on a clock net.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_sink_cluster_size \
  -sink_clustering_max_diameter $cts_sink_cluster_diameter \
  {*}[layout_clock_tree_limits $cts_max_skew $cts_max_slew $cts_max_sink_slew] \
  -apply_ndr none
# The gated trees of the carrier datapaths and the register file span the
# channels around several macros, and their longest nets reached 1,400 um
# with a slew of 0.63 ns at ss. Wires over 700 um get repeaters, sized as the
# tree's own cells because a clkbuf_2 among them left 0.501 ns at ss; a bound
# of 500 um added so many that setup missed by 0.34 ns after global routing.
repair_clock_nets -max_wire_length 700
set repeater_master [[ord::get_db] findMaster $cts_root_buffer]
set sized_repeaters 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match wire* [$inst getName]] || ![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $master]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && $master ne [$repeater_master getName]} {
    $inst swapMaster $repeater_master
    incr sized_repeaters
  }
}
puts "clock repeaters sized to $cts_root_buffer: $sized_repeaters"
report_cts -out_file $report_dir/cts.rpt

# every clock has a tree
foreach clock {cclk rclk} {
  if {[llength [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__clkbuf_*" -of_objects [get_nets $clock]]] == 0} {
    stage_failure "clock $clock has no tree"
  }
}

# root buffers at their clock pins
# The tree builder placed the root buffer of cclk 360 um from its pin, and the
# port's driver then reached the root with 0.56 ns of slew at ss. Each root
# buffer moves to its pin and is legalized to the nearest free site; that of
# cclk lands at the edge of the inverse transform's region, 190 um from the
# pin, since the region is still held at this point.
set roots {}
foreach clock {cclk rclk} {
  set bterm [$block findBTerm $clock]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    lappend roots $inst
  }
}
puts "root buffers moved to their clock pins: [llength $roots]"
detailed_placement
foreach inst $roots {
  lassign [$inst getLocation] x y
  puts [format "  %s at (%.1f, %.1f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# legal places for the tree
detailed_placement

# unit regions
# The regions hold a unit's cells together in global placement and the tree
# is built around them. Kept after that, they keep out every cell that joins
# no group: repair buffers of the inverse transform's nets were legalized in a
# band along the region's edge, up to 200 um from their pins, while the region
# itself was 30% full. With the tree built, the regions are taken away.
set regions 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
    incr regions
  }
}
puts "unit regions removed after the tree: $regions"

# constraints behind the tree: propagated clocks, ports at the mean arrival
set ::clock_tree_built 1
read_timing_setup
estimate_parasitics -placement

report_clock_skew -digits 3
report_clock_latency -digits 3

# scan_en tree
# Repair left scan_en as a chain of buffers and inverters some twenty deep.
# The repeaters are taken out and a tree is built by place, so that every scan
# flop and clock gate sees the enable through the same few levels.
proc is_repeater {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc leaf_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set out [output_iterm $inst]
      lappend ::scan_repeaters $inst
      lappend ::scan_repeater_nets [$out getNet]
      set parity [expr {$inverted ^ [string match *inv* [[$inst getMaster] getName]]}]
      lappend loads {*}[leaf_loads [$out getNet] $parity]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# groups of at most size pins: columns by x, then runs by y
proc cluster_by_place {iterms size} {
  set placed [lmap iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    list $iterm $x $y
  }]
  set groups [expr {int(ceil([llength $placed] / double($size)))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {$size * int(ceil($groups / double($columns)))}]
  set clusters {}
  set by_x [lsort -integer -index 1 $placed]
  for {set start 0} {$start < [llength $by_x]} {incr start $per_column} {
    set column [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $size} {
      lappend clusters [lrange $column $first [expr {$first + $size - 1}]]
    }
  }
  return $clusters
}

proc tree_shape {net} {
  set buffers 0
  set depth 0
  set widest 0
  set level [list $net]
  while {[llength $level] > 0} {
    incr depth
    set next {}
    foreach net $level {
      set loads [net_loads $net]
      set widest [expr {max($widest, [llength $loads])}]
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          incr buffers
          lappend next [[output_iterm $inst] getNet]
        }
      }
    }
    set level $next
  }
  return [list $buffers $depth $widest]
}

set scan_net [$block findNet $scan_enable_port]
lassign [tree_shape $scan_net] buffers depth widest
puts [format "scan_en from repair: %d repeaters, %d levels, widest fanout %d" $buffers $depth $widest]

set scan_repeaters {}
set scan_repeater_nets {}
set scan_loads [leaf_loads $scan_net 0]
foreach load $scan_loads {
  lassign $load iterm inverted
  if {$inverted} {
    stage_failure "scan_en reaches [[$iterm getInst] getName] inverted"
  }
}
foreach load $scan_loads {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $scan_net
}
foreach inst $scan_repeaters {
  odb::dbInst_destroy $inst
}
foreach net $scan_repeater_nets {
  odb::dbNet_destroy $net
}

set dbu [$block getDbUnitsPerMicron]
while {[llength [net_loads $scan_net]] > $scan_tree_fanout} {
  foreach cluster [cluster_by_place [net_loads $scan_net] $scan_tree_fanout] {
    set x 0.0
    set y 0.0
    set pins {}
    foreach entry $cluster {
      lassign $entry iterm load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set count [llength $cluster]
    insert_buffer -buffer_cell $scan_tree_buffer -load_pins $pins \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
      -buffer_name scan_en_tree -net_name scan_en_tree
  }
}
lassign [tree_shape $scan_net] buffers depth widest
puts [format "scan_en tree: %d buffers, %d levels, widest fanout %d" $buffers $depth $widest]

# chains by clock leaf
# Each chain keeps its flops and is put in order leaf by leaf, so that a scan
# link joins two flops of one leaf wherever it can. Links across leaves had
# taken most of the hold buffers.
set flop_clocks [scan_flop_clocks]

proc link_source {net} {
  set parity 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] == 0} {
        stage_failure "scan link [$net getName] has no driver"
      }
      return [list port [[lindex [$net getBTerms] 0] getName] $net $parity]
    }
    if {![is_repeater $driver] || [string match port_buffer_* [$driver getName]]} {
      return [list flop [$driver getName] $net $parity]
    }
    if {[string match *inv* [[$driver getMaster] getName]]} {
      set parity [expr {!$parity}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the next flop of each link, and the net at each start
array set next_flop {}
array set start_net {}
dict for {name clock} $flop_clocks {
  lassign [link_source [[[$block findInst $name] findITerm SCD] getNet]] kind source net parity
  if {$parity} {
    stage_failure "scan link into $name is inverted"
  }
  if {$kind eq "flop" && [string match port_buffer_* $source]} {
    set kind port
    set source [[lindex [[[[$block findInst $source] findITerm A] getNet] getBTerms] 0] getName]
  }
  if {$kind eq "port"} {
    set start_net($source) $net
  }
  set next_flop($source) $name
}

set chain_report [open $report_dir/scan_chains.rpt w]
puts $chain_report [format "%-6s %-6s %7s  %s" chain clock length "first / last"]
set leaf_links 0
for {set index 0} {$index < [llength $scan_chains]} {incr index} {
  set port ${scan_in_port}\[$index\]
  if {![info exists next_flop($port)]} {
    stage_failure "chain $index has no first flop"
  }
  set flops {}
  set name $next_flop($port)
  while {$name ne "" && [dict exists $flop_clocks $name]} {
    lappend flops $name
    set name [expr {[info exists next_flop($name)] ? $next_flop($name) : ""}]
  }

  # Leaves are taken nearest first. From the first flop, at the scan input,
  # the next leaf is the one whose box of flops lies nearest to the chain's
  # end so far, and the flops of a leaf follow each other nearest first. The
  # last flop stays last, since repair may have given its output net other
  # loads on the way to the scan output.
  set leaf_flops [dict create]
  foreach name [lrange $flops 0 end-1] {
    set clock_pin [[$block findInst $name] findITerm CLK]
    lassign [$clock_pin getAvgXY] ok x y
    dict lappend leaf_flops [$clock_pin getNet] [list $name $x $y]
  }
  set leaves {}
  dict for {leaf members} $leaf_flops {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    lappend leaves [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $members]
  }
  set ordered {}
  set first_pin [[$block findInst [lindex $flops 0]] findITerm CLK]
  lassign [$first_pin getAvgXY] ok at_x at_y
  while {[llength $leaves] > 0} {
    set nearest_leaf 0
    set nearest Inf
    for {set position 0} {$position < [llength $leaves]} {incr position} {
      lassign [lindex $leaves $position] x0 y0 x1 y1
      set distance [expr {max($x0 - $at_x, 0, $at_x - $x1) + max($y0 - $at_y, 0, $at_y - $y1)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_leaf $position
      }
    }
    set left [lindex $leaves $nearest_leaf 4]
    set leaves [lreplace $leaves $nearest_leaf $nearest_leaf]
    while {[llength $left] > 0} {
      set nearest_index 0
      set nearest Inf
      for {set position 0} {$position < [llength $left]} {incr position} {
        lassign [lindex $left $position] name x y
        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_index $position
        }
      }
      lassign [lindex $left $nearest_index] name at_x at_y
      lappend ordered $name
      set left [lreplace $left $nearest_index $nearest_index]
    }
  }
  lappend ordered [lindex $flops end]

  set previous $start_net($port)
  foreach name $ordered {
    set flop [$block findInst $name]
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  dict for {leaf names} $leaf_flops {
    incr leaf_links [expr {[llength $names] - 1}]
  }
  puts $chain_report [format "%-6d %-6s %7d  %s / %s" $index [dict get $flop_clocks [lindex $ordered 0]] \
    [llength $ordered] [lindex $ordered 0] [lindex $ordered end]]
}
close $chain_report
puts [exec cat $report_dir/scan_chains.rpt]
puts "scan links within a leaf: $leaf_links of [dict size $flop_clocks]"

# repeaters left without a load
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set out [[output_iterm $inst] getNet]
    if {$out ne "NULL" && [llength [net_loads $out]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
  }
}

# slew and load on the data nets and the new tree
repair_design
detailed_placement

# setup and hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[catch {check_placement -verbose} message]} {
  stage_failure "placement not legal: $message"
}
estimate_parasitics -placement

# registers on port paths near the mean arrival
proc port_registers {port} {
  if {[get_property $port direction] eq "input"} {
    set pins {}
    foreach pin [get_fanout -from $port -endpoints_only] {
      set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
      if {$clock_pin ne ""} {
        lappend pins [get_full_name $clock_pin]
      }
    }
    return $pins
  }
  set pins {}
  foreach pin [get_fanin -to $port -startpoints_only] {
    if {[get_property $pin direction] eq "input"} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

set clock_periods {cclk 12.121 rclk 40.0}
set port_misses 0
set report [open $report_dir/cts_port_arrival.rpt w]
puts $report [format "%-6s %-6s %6s %10s %10s %10s" clock corner ports mean_ns worst_ns bound_ns]
foreach {clock period} $clock_periods {
  set sinks [::clock_arrival::sinks $clock]
  set bound [expr {max($port_arrival_share * $period, $port_arrival_bound)}]
  set registers {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    # scan_en and scan_mode are held by case analysis in the functional mode,
    # and the resets are bounded without clock latency
    if {$name in {cclk rclk scan_en scan_mode crst_n rrst_n}} {
      continue
    }
    foreach pin [port_registers $port] {
      dict set registers $pin 1
    }
  }
  dict for {corner pins} $sinks {
    set mean [::clock_arrival::mean $pins]
    set worst 0.0
    set count 0
    dict for {pin time} $pins {
      if {![dict exists $registers [get_full_name $pin]]} {
        continue
      }
      incr count
      set off [expr {abs($time - $mean)}]
      if {$off > $worst} {
        set worst $off
      }
      if {$off > $bound} {
        incr port_misses
      }
    }
    puts $report [format "%-6s %-6s %6d %10.3f %10.3f %10.3f" $clock $corner $count $mean $worst $bound]
  }
}
close $report
puts [exec cat $report_dir/cts_port_arrival.rpt]

# slack by corner
report_clock_skew -digits 3
report_clock_latency -digits 3
report_design_area
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/cts_hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

if {$port_misses > 0} {
  puts "FLOW-WARN: $port_misses port registers lie beyond the bound from the mean arrival"
}

save_stage 8_cts
