source [file join [file dirname [info script]] .. flow settings.tcl]

# the specification's targets
set target_aspect 1.6
set target_utilization 0.46
set utilization_tolerance 0.015
set target_strip 5.0
set target_min_row 14.0
set target_signal_layers met1-met4
set target_strap_layer met5
set target_pin_layers {met2 met3}
set target_sides {
  left {cclk adc_* dac_*}
  right {car_*}
  top {rclk rrst_n reg_* crst_n scan_*}
}
set target_chains {cclk 7 rclk 1}

set failures 0
proc miss {message} {
  puts "check_floorplan: MISS: $message"
  incr ::failures
}
proc fatal {message} {
  puts "check_floorplan: FAIL: $message"
  exit 1
}

set layout [setting_from_env CHECK_LAYOUT $results/7_place_detail.def]
if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_liberty $slow_lib
  read_liberty $sram_lib
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_def $layout
  }
  read_sdc $sdc_file
} message]} {
  fatal "cannot read the design or its views: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fatal "no design in $layout"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# flow settings against the targets
if {abs($fp_aspect - $target_aspect) > 1e-6} {
  miss "setting fp_aspect $fp_aspect"
}
if {abs($fp_utilization - $target_utilization) > 1e-6} {
  miss "setting fp_utilization $fp_utilization"
}
if {$fp_edge_strip < $target_strip} {
  miss "setting fp_edge_strip $fp_edge_strip"
}
if {$fp_macro_halo <= 0} {
  miss "setting fp_macro_halo $fp_macro_halo"
}
if {$signal_layers ne $target_signal_layers} {
  miss "setting signal_layers $signal_layers"
}
if {$strap_layer ne $target_strap_layer} {
  miss "setting strap_layer $strap_layer"
}
set clock_top [lindex [split $clock_layers -] end]
if {[lsearch {met1 met2 met3 met4} $clock_top] < 0} {
  miss "setting clock_layers $clock_layers"
}
foreach layer [list $pin_layer_horizontal $pin_layer_vertical] {
  if {$layer ni $target_pin_layers} {
    miss "setting pin layer $layer"
  }
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts [format "check_floorplan: die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
if {abs($aspect - $target_aspect) > 0.01} {
  miss [format "outline aspect %.3f" $aspect]
}
# a DEF keeps no core box, so the core is the die less the flow's margins
lassign $fp_die_margin margin_x margin_y
set core_x0 [expr {[um [$die xMin]] + $margin_x}]
set core_y0 [expr {[um [$die yMin]] + $margin_y}]
set core_x1 [expr {[um [$die xMax]] - $margin_x}]
set core_y1 [expr {[um [$die yMax]] - $margin_y}]
if {[um [$core xMin]] < $core_x0 - 0.001 || [um [$core yMin]] < $core_y0 - 0.001 \
    || [um [$core xMax]] > $core_x1 + 0.001 || [um [$core yMax]] > $core_y1 + 0.001} {
  miss "rows or core outside the die less its margins"
}

# utilization over the core outside the macros
set macros {}
set macro_area 0.0
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 8} {
  miss "[llength $macros] macros, not 8"
}
if {$unplaced > 0} {
  miss "$unplaced cells not placed"
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
puts [format "check_floorplan: cells %.0f um2 over %.0f um2 outside the macros, utilization %.1f%%" \
  $cell_area $free_area [expr {100 * $utilization}]]
# The target holds for the routed layout, which has the clock tree, hold and
# antenna cells. Before routing the utilization may only lie below it.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && abs($utilization - $target_utilization) > $utilization_tolerance} {
  miss [format "utilization %.1f%%" [expr {100 * $utilization}]]
} elseif {!$routed && $utilization > $target_utilization + $utilization_tolerance} {
  miss [format "utilization %.1f%% before routing" [expr {100 * $utilization}]]
}

# rows: strips, halos, width
set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
}
proc keepout_hit {x0 y0 x1 y1} {
  set tolerance 0.001
  if {$y0 < $::core_y0 + $::target_strip - $tolerance || $y1 > $::core_y1 - $::target_strip + $tolerance} {
    return "edge strip"
  }
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1 name
    if {$x0 < $mx1 + $::fp_macro_halo - $tolerance && $x1 > $mx0 - $::fp_macro_halo + $tolerance \
        && $y0 < $my1 + $::fp_macro_halo - $tolerance && $y1 > $my0 - $::fp_macro_halo + $tolerance} {
      return "halo of $name"
    }
  }
  return ""
}
set row_count 0
foreach row [$block getRows] {
  incr row_count
  set box [$row getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$x1 - $x0 < $target_min_row - 0.001} {
    miss [format "row [$row getName] is %.2f um wide" [expr {$x1 - $x0}]]
  }
  set hit [keepout_hit $x0 $y0 $x1 $y1]
  if {$hit ne ""} {
    miss "row [$row getName] in the $hit"
  }
}
if {$row_count == 0} {
  miss "no rows"
}
set cells_in_keepouts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[keepout_hit [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ne ""} {
    incr cells_in_keepouts
  }
}
if {$cells_in_keepouts > 0} {
  miss "$cells_in_keepouts cells in strips or halos"
}

# macros: port 0 pins face rows
proc on_rows {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
      return 1
    }
  }
  return 0
}
foreach inst $macros {
  set box [$inst getBBox]
  set mx0 [um [$box xMin]]
  set my0 [um [$box yMin]]
  set mx1 [um [$box xMax]]
  set my1 [um [$box yMax]]
  array unset side_pins
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(din0|dout0|addr0|wmask0|csb0|web0|clk0)} $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([um [$pin_box xMin]] + [um [$pin_box xMax]]) / 2}]
    set y [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2}]
    set distances [list [expr {$x - $mx0}] west [expr {$mx1 - $x}] east [expr {$y - $my0}] south [expr {$my1 - $y}] north]
    set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    lappend side_pins($side) [list $x $y]
  }
  if {[array size side_pins] == 0} {
    miss "macro [$inst getName] has no connected port 0 pins"
  }
  set reach [expr {$fp_macro_halo + 2 * $row_height}]
  foreach side [array names side_pins] {
    set xs [lsort -real [lmap point $side_pins($side) {lindex $point 0}]]
    set ys [lsort -real [lmap point $side_pins($side) {lindex $point 1}]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    switch $side {
      west {set x [expr {$mx0 - $reach}]}
      east {set x [expr {$mx1 + $reach}]}
      south {set y [expr {$my0 - $reach}]}
      north {set y [expr {$my1 + $reach}]}
    }
    if {![on_rows $x $y]} {
      miss "macro [$inst getName] ([$inst getOrient]) has port 0 pins on its $side side, which faces no channel"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro [$inst getName] is not fixed"
  }
}

# pins: sides and layers
set tech [$block getTech]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {side patterns} $target_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $target_pin_layers} {
        miss "port $name on $layer"
      }
      set x [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2}]
      set y [expr {([um [$shape yMin]] + [um [$shape yMax]]) / 2}]
      set distances [list $x left [expr {$die_width - $x}] right $y bottom [expr {$die_height - $y}] top]
      set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
      if {$wanted eq ""} {
        miss "port $name has no side in the targets"
      } elseif {$side ne $wanted} {
        miss "port $name on the $side edge, not the $wanted edge"
      }
    }
  }
}

# supply straps and routed signals
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    miss "no supply net $net_name"
    continue
  }
  set reaches_west 0
  set reaches_east 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer eq $target_strap_layer} {
        if {[$shape xMin] <= [$die xMin]} {
          set reaches_west 1
        }
        if {[$shape xMax] >= [$die xMax]} {
          set reaches_east 1
        }
      }
    }
  }
  if {!$reaches_west || !$reaches_east} {
    miss "$net_name straps on $target_strap_layer do not reach both side edges"
  }
}
set top_signal [$tech findLayer [lindex [split $target_signal_layers -] end]]
set top_level [$top_signal getRoutingLevel]
set high_wires 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > $top_level} {
      incr high_wires
    }
  }
}
if {$high_wires > 0} {
  miss "$high_wires signal wire shapes above [$top_signal getName]"
}

# scan chains
array set chain_of {}
set chains_by_clock {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
# next scan flop or port from a net, through the buffers that repair adds
proc scan_successor {net} {
  set nets [list $net]
  set flops {}
  set ports {}
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend flops $inst
        } elseif {[regexp {__(buf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  if {[llength $flops] > 1} {
    miss "[llength $flops] scan inputs on one chain link: [lmap flop $flops {$flop getName}]"
  }
  return [list [lindex $flops 0] $ports]
}

set stitched 0
set index 0
while {[set scan_in [$block findBTerm ${scan_in_port}\[$index\]]] ne "NULL"} {
  set scan_out [$block findBTerm ${scan_out_port}\[$index\]]
  set net [$scan_in getNet]
  set clocks {}
  set length 0
  set last ""
  while {1} {
    lassign [scan_successor $net] next end_ports
    if {$next eq ""} {
      break
    }
    if {[info exists chain_of([$next getName])]} {
      miss "flop [$next getName] in chains $chain_of([$next getName]) and $index"
      break
    }
    set chain_of([$next getName]) $index
    incr length
    set last $next
    foreach clock [get_property [get_pins [$next getName]/CLK] clocks] {
      lappend clocks [get_full_name $clock]
    }
    set net [[$next findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  # the last flop may also drive a functional output
  if {$scan_out eq "NULL" || [$scan_out getName] ni $end_ports} {
    miss "chain $index does not end on ${scan_out_port}\[$index\]"
  }
  if {[llength $clocks] != 1} {
    miss "chain $index has clocks {$clocks}"
  } else {
    lappend chains_by_clock [lindex $clocks 0]
  }
  if {$last ne "" && [regexp $sync_first_stage_pattern [string map {\\ ""} [$last getName]]]} {
    miss "chain $index ends on the synchronizer [$last getName]"
  }
  puts "check_floorplan: chain $index, $length flops, clock {$clocks}"
  incr stitched $length
  incr index
}
foreach {clock count} $target_chains {
  set found [llength [lsearch -all $chains_by_clock $clock]]
  if {$found != $count} {
    miss "$found chains on $clock, not $count"
  }
}
if {$index != [expr [join [dict values $target_chains] +]]} {
  miss "$index scan chains"
}
if {$stitched != $scan_flops} {
  miss "$stitched of $scan_flops scan flops in chains"
}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL" \
      && ![string match *clkp* [$master getName]]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  miss "$plain_flops flops without scan"
}

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures misses)"
  exit 1
}
puts "check_floorplan: PASS"
