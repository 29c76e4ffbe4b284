source [file join [file dirname [info script]] .. flow settings.tcl]

proc check_failure {message} {
  puts "check_spares: FAIL: $message"
  exit 1
}

set layout [setting_from_env CHECK_LAYOUT $results/7_place_detail.def]
set spare_map [setting_from_env CHECK_SPARE_MAP $results/reports/spare_map.csv]

if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_def $layout
  }
} message]} {
  check_failure "cannot read $layout: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  check_failure "no design in $layout"
}
set dbu [$block getDbUnitsPerMicron]
# a DEF keeps no core box, so the core is the die less the flow's margins
set die [$block getDieArea]
lassign $fp_die_margin margin_x margin_y
set core_x0 [expr {[$die xMin] / double($dbu) + $margin_x}]
set core_y0 [expr {[$die yMin] / double($dbu) + $margin_y}]
set core_x1 [expr {[$die xMax] / double($dbu) - $margin_x}]
set core_y1 [expr {[$die yMax] / double($dbu) - $margin_y}]
set tile $spare_window_step
set tiles_x [expr {int(ceil(($core_x1 - $core_x0) / $tile))}]
set tiles_y [expr {int(ceil(($core_y1 - $core_y0) / $tile))}]

# row area per tile
array set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $core_x0}]
  set x1 [expr {[$box xMax] / double($dbu) - $core_x0}]
  set y0 [expr {[$box yMin] / double($dbu) - $core_y0}]
  set y1 [expr {[$box yMax] / double($dbu) - $core_y0}]
  for {set j [expr {int($y0 / $tile)}]} {$j * $tile < $y1 && $j < $tiles_y} {incr j} {
    set height [expr {min($y1, ($j + 1) * $tile) - max($y0, $j * $tile)}]
    for {set i [expr {int($x0 / $tile)}]} {$i * $tile < $x1 && $i < $tiles_x} {incr i} {
      set width [expr {min($x1, ($i + 1) * $tile) - max($x0, $i * $tile)}]
      if {$width > 0 && $height > 0} {
        set key $i,$j
        set row_area($key) [expr {[info exists row_area($key)] ? $row_area($key) + $width * $height : $width * $height}]
      }
    }
  }
}
if {[array size row_area] == 0} {
  check_failure "no standard-cell rows in $layout"
}

# spares by cell centre, and the map
array set gate_count {}
array set flop_count {}
# the free ones alone, reported for a later change; the rule counts every spare as placed
array set free_gate_count {}
array set free_flop_count {}
set gates 0
set flops 0
set instances 0
# a spare is free while every input that carries its function is tied by a
# spare tie; a flop's clock, scan data and scan enable belong to the tree and
# the chain
proc spare_state {inst kind} {
  if {$kind eq "tie"} {
    return tie
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$kind eq "flop" && [[$iterm getMTerm] getName] ni {D RESET_B SET_B}} {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match $::spare_prefix*_tie [[$driver getInst] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      return used
    }
  }
  return free
}

set map [open $spare_map w]
puts $map "instance,master,kind,x_um,y_um,dont_touch,state"
# Instances are the cells with a function. Fill, tap, decap and antenna
# diodes are left out, or the fill of the routed layout would count twice over.
foreach inst [$block getInsts] {
  if {![regexp {__(fill|tapvpwrvgnd|decap|diode)_[0-9]+$} [[$inst getMaster] getName]]} {
    incr instances
  }
  if {![string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[string match *$spare_tie [$master getName]]} {
    set kind tie
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind gate
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set state [spare_state $inst $kind]
  puts $map [format "%s,%s,%s,%.3f,%.3f,%d,%s" [$inst getName] [$master getName] $kind $x $y [$inst isDoNotTouch] \
    $state]
  if {$kind eq "tie"} {
    continue
  }
  if {![$inst isPlaced]} {
    check_failure "spare [$inst getName] is not placed"
  }
  set key [expr {int(($x - $core_x0) / $tile)}],[expr {int(($y - $core_y0) / $tile)}]
  if {$kind eq "flop"} {
    incr flops
    set flop_count($key) [expr {[info exists flop_count($key)] ? $flop_count($key) + 1 : 1}]
    if {$state eq "free"} {
      set free_flop_count($key) [expr {[info exists free_flop_count($key)] ? $free_flop_count($key) + 1 : 1}]
    }
  } else {
    incr gates
    set gate_count($key) [expr {[info exists gate_count($key)] ? $gate_count($key) + 1 : 1}]
    if {$state eq "free"} {
      set free_gate_count($key) [expr {[info exists free_gate_count($key)] ? $free_gate_count($key) + 1 : 1}]
    }
  }
}
close $map

# windows, slid in tile steps, from prefix sums
foreach name {row_area gate_count flop_count free_gate_count free_flop_count} {
  upvar 0 $name values
  upvar 0 ${name}_sum sums
  for {set i 0} {$i <= $tiles_x} {incr i} {
    set sums($i,0) 0
  }
  for {set j 1} {$j <= $tiles_y} {incr j} {
    set sums(0,$j) 0
    for {set i 1} {$i <= $tiles_x} {incr i} {
      set key [expr {$i - 1}],[expr {$j - 1}]
      set value [expr {[info exists values($key)] ? $values($key) : 0}]
      set sums($i,$j) [expr {$value + $sums([expr {$i - 1}],$j) + $sums($i,[expr {$j - 1}]) \
                            - $sums([expr {$i - 1}],[expr {$j - 1}])}]
    }
  }
}

proc window_sum {name x0 y0 x1 y1} {
  upvar #0 ${name}_sum sums
  return [expr {$sums($x1,$y1) - $sums($x0,$y1) - $sums($x1,$y0) + $sums($x0,$y0)}]
}

set span [expr {int(round($spare_window / $tile))}]
set window_area [expr {$spare_window * $spare_window}]
set windows 0
set failures 0
set worst {}
set free_short 0
set free_worst {}
set free_least_gates {}
set free_least_flops {}
for {set wx 0} {$wx + $span <= $tiles_x} {incr wx} {
  for {set wy 0} {$wy + $span <= $tiles_y} {incr wy} {
    set x1 [expr {$wx + $span}]
    set y1 [expr {$wy + $span}]
    if {[window_sum row_area $wx $wy $x1 $y1] < 0.5 * $window_area} {
      continue
    }
    incr windows
    set window_gates [window_sum gate_count $wx $wy $x1 $y1]
    set window_flops [window_sum flop_count $wx $wy $x1 $y1]
    set free_gates [window_sum free_gate_count $wx $wy $x1 $y1]
    set free_flops [window_sum free_flop_count $wx $wy $x1 $y1]
    if {$free_least_gates eq "" || $free_gates < $free_least_gates} {
      set free_least_gates $free_gates
    }
    if {$free_least_flops eq "" || $free_flops < $free_least_flops} {
      set free_least_flops $free_flops
    }
    if {$free_gates < $spare_window_gates || $free_flops < $spare_window_flops} {
      incr free_short
      if {[llength $free_worst] < 10} {
        lappend free_worst [format "(%.0f %.0f) %d free gates %d free flops" \
          [expr {$core_x0 + $wx * $tile}] [expr {$core_y0 + $wy * $tile}] $free_gates $free_flops]
      }
    }
    if {$window_gates < $spare_window_gates || $window_flops < $spare_window_flops} {
      incr failures
      if {[llength $worst] < 10} {
        lappend worst [format "(%.0f %.0f) %d gates %d flops" \
          [expr {$core_x0 + $wx * $tile}] [expr {$core_y0 + $wy * $tile}] $window_gates $window_flops]
      }
    }
  }
}

set share [expr {100.0 * ($gates + $flops) / $instances}]
puts [format "check_spares: %d gates, %d flops, %.2f%% of %d instances" $gates $flops $share $instances]
puts "check_spares: $windows windows over rows, $failures short of $spare_window_gates gates or $spare_window_flops flops"
foreach line $worst {
  puts "check_spares:   $line"
}
puts "check_spares: free spares alone (reported, not judged): $free_short windows short of $spare_window_gates gates or $spare_window_flops flops, least $free_least_gates gates and $free_least_flops flops in a window"
foreach line $free_worst {
  puts "check_spares:   $line"
}
puts "check_spares: map in $spare_map"
if {$windows == 0} {
  check_failure "no window lies over rows"
}
if {$share < 100.0 * $spare_min_fraction} {
  check_failure [format "spares are %.2f%% of instances" $share]
}
if {$failures > 0} {
  check_failure "$failures windows"
}
puts "check_spares: PASS"
