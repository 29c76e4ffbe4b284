source [file join [file dirname [info script]] settings.tcl]

read_design_views
read_db $results/4_place_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign [macro_grid_edges] columns macro_rows
lassign $macro_open_position open_row open_column

# cluster centres
set clusters {}

proc line_clusters {kind x0 y0 x1 y1} {
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set count [expr {int(ceil($length / $::spare_channel_pitch))}]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 0.5) / $count}]
    lappend ::clusters [list $kind [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
  }
}

# the open slot takes in the row channel below it; the grid covers both
set slot_x0 [expr {$open_column == 0 ? $core_x0 : [lindex $columns [expr {$open_column - 1}] 1] + $fp_macro_halo}]
set slot_x1 [expr {$open_column == 2 ? $core_x1 : [lindex $columns [expr {$open_column + 1}] 0] - $fp_macro_halo}]
set slot_y0 [expr {$open_row == 0 ? $core_y0 + $fp_edge_strip : [lindex $macro_rows [expr {$open_row - 1}] 1] + $fp_macro_halo}]
set slot_y1 [expr {$open_row == 2 ? $core_y1 - $fp_edge_strip : [lindex $macro_rows [expr {$open_row + 1}] 0] - $fp_macro_halo}]

# Lines run along each channel: one on the centre line of a channel up to
# twice the reach wide, else lines within the reach of both row edges and at
# most 90 um apart, so that any window half over the rows holds a line.
proc across_lines {low high} {
  set width [expr {$high - $low}]
  set reach $::spare_line_reach
  if {$width <= 2 * $reach} {
    return [list [expr {($low + $high) / 2.0}]]
  }
  set count [expr {int(ceil(($width - 2 * $reach) / (2 * $reach - 4.0))) + 1}]
  set lines {}
  for {set index 0} {$index < $count} {incr index} {
    lappend lines [expr {$low + $reach + $index * ($width - 2 * $reach) / ($count - 1)}]
  }
  return $lines
}

# row channels run the full width, through the crossings, beside the slot
for {set row 0} {$row < 2} {incr row} {
  set low [expr {[lindex $macro_rows $row 1] + $fp_macro_halo}]
  set high [expr {[lindex $macro_rows [expr {$row + 1}] 0] - $fp_macro_halo}]
  foreach y [across_lines $low $high] {
    if {$y > $slot_y0 && $y < $slot_y1} {
      line_clusters channel [expr {$open_column == 0 ? $slot_x1 : $core_x0}] $y \
        [expr {$open_column == 0 ? $core_x1 : $slot_x0}] $y
    } else {
      line_clusters channel $core_x0 $y $core_x1 $y
    }
  }
}

# column channels and the east strip, beside each macro row
set strip $fp_edge_strip
for {set column 0} {$column < 3} {incr column} {
  set left [expr {[lindex $columns $column 1] + $fp_macro_halo}]
  if {$column < 2} {
    set right [expr {[lindex $columns [expr {$column + 1}] 0] - $fp_macro_halo}]
  } else {
    set right $core_x1
  }
  for {set row 0} {$row < 3} {incr row} {
    if {$row == $open_row && ($column == $open_column || $column == $open_column - 1)} {
      continue
    }
    set low [expr {$row == 0 ? $core_y0 + $strip : [lindex $macro_rows $row 0]}]
    set high [expr {$row == 2 ? $core_y1 - $strip : [lindex $macro_rows $row 1]}]
    foreach x [across_lines $left $right] {
      line_clusters channel $x $low $x $high
    }
  }
}

# grid over the open slot
proc grid_lines {low high} {
  set inner [expr {$high - $low - 2 * $::spare_slot_margin}]
  set count [expr {int(ceil($inner / $::spare_slot_pitch)) + 1}]
  set lines {}
  for {set index 0} {$index < $count} {incr index} {
    lappend lines [expr {$low + $::spare_slot_margin + $index * $inner / ($count - 1)}]
  }
  return $lines
}

# The outer lines take full channel clusters: a window half over the slot
# reaches only one line of the grid there.
set slot_xs [grid_lines $slot_x0 $slot_x1]
set slot_ys [grid_lines $slot_y0 $slot_y1]
foreach x $slot_xs {
  foreach y $slot_ys {
    set outer [expr {$x in [list [lindex $slot_xs 0] [lindex $slot_xs end]] || $y in [list [lindex $slot_ys 0] [lindex $slot_ys end]]}]
    lappend clusters [list [expr {$outer ? "channel" : "slot"}] $x $y]
  }
}

# free sites: rows and the fixed cells in them
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
array set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
array set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc place_on_row {inst x y {padding 0}} {
  set width [[$inst getMaster] getWidth]
  set pad [expr {$padding * $::site_dbu}]
  set row_y [expr {$::core_y0_dbu + int(floor(($y - $::core_y0_dbu) / double($::row_dbu))) * $::row_dbu}]
  foreach row_step {0 1 -1 2 -2 3 -3} {
    set try_y [expr {$row_y + $row_step * $::row_dbu}]
    if {![info exists ::row_pieces($try_y)]} {
      continue
    }
    for {set shift 0} {$shift < 200} {incr shift} {
      foreach sign {1 -1} {
        set left [expr {$x - $width / 2 + $sign * $shift * $::site_dbu}]
        set left [expr {$::core_x0_dbu + (($left - $::core_x0_dbu) / $::site_dbu) * $::site_dbu}]
        set right [expr {$left + $width}]
        set orient ""
        foreach piece $::row_pieces($try_y) {
          lassign $piece piece_x0 piece_x1 piece_orient
          if {$left >= $piece_x0 && $right <= $piece_x1} {
            set orient $piece_orient
          }
        }
        if {$orient eq ""} {
          continue
        }
        set free 1
        if {[info exists ::taken($try_y)]} {
          foreach interval $::taken($try_y) {
            if {$left - $pad < [lindex $interval 1] && [lindex $interval 0] < $right + $pad} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          $inst setOrient $orient
          $inst setLocation $left $try_y
          $inst setPlacementStatus FIRM
          lappend ::taken($try_y) [list [expr {$left - $pad}] [expr {$right + $pad}]]
          return 1
        }
      }
    }
  }
  return 0
}

set core_x0_dbu [$core xMin]
set core_y0_dbu [$core yMin]

# two clusters in each corner of a crossing, since a window can lie half
# over rows there without reaching either centre line
proc on_rows {x y} {
  set x [expr {round($x * $::dbu)}]
  set row_y [expr {$::core_y0_dbu + int(floor((round($y * $::dbu) - $::core_y0_dbu) / double($::row_dbu))) * $::row_dbu}]
  if {![info exists ::row_pieces($row_y)]} {
    return 0
  }
  foreach piece $::row_pieces($row_y) {
    if {$x >= [lindex $piece 0] && $x <= [lindex $piece 1]} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  foreach {x sx} [list [expr {[$box xMin] / double($dbu)}] -1 [expr {[$box xMax] / double($dbu)}] 1] {
    foreach {y sy} [list [expr {[$box yMin] / double($dbu)}] -1 [expr {[$box yMax] / double($dbu)}] 1] {
      set corner_x [expr {$x + $sx * ($fp_macro_halo + $spare_corner_offset)}]
      set near_y [expr {$y + $sy * ($fp_macro_halo + $spare_corner_offset)}]
      set far_y [expr {$near_y + $sy * 3 * $row_height}]
      set in_slot [expr {$corner_x > $slot_x0 && $corner_x < $slot_x1 && $near_y > $slot_y0 && $near_y < $slot_y1}]
      if {$in_slot || ![on_rows $corner_x $near_y] || ![on_rows $corner_x $far_y]} {
        continue
      }
      lappend clusters [list channel $corner_x $near_y] [list channel $corner_x $far_y]
    }
  }
}

# nets every spare flop joins
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set scan_enable [$block findNet $scan_enable_port]
set cell_prefix sky130_fd_sc_hd__

proc new_spare {name cell} {
  set master [$::db findMaster $::cell_prefix$cell]
  if {$master eq "NULL"} {
    stage_failure "no master $::cell_prefix$cell"
  }
  return [odb::dbInst_create $::block $master $name]
}

proc tie_inputs {inst low high} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$iterm getNet] ne "NULL"} {
      continue
    }
    if {[$mterm getName] in {RESET_B SET_B}} {
      $iterm connect $high
    } else {
      $iterm connect $low
    }
  }
}

# clusters: flop on the middle row, gates on the rows above and below
set index 0
set gates 0
set flops 0
set unplaced 0
set tile [expr {round($spare_window_step * $dbu)}]
array set tile_gates {}
array set tile_flops {}

proc count_spare {array_name x y} {
  upvar #0 $array_name counts
  set key [expr {($x - $::core_x0_dbu) / $::tile}],[expr {($y - $::core_y0_dbu) / $::tile}]
  set counts($key) [expr {[info exists counts($key)] ? $counts($key) + 1 : 1}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_cluster {kind x y} {
  global block db dbu index gates flops unplaced site_dbu row_dbu cell_prefix
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set name [format "%s%04d" $::spare_prefix $index]
  if {$kind eq "slot"} {
    set cells [lindex $::spare_slot_cells [expr {$index % [llength $::spare_slot_cells]}]]
  } else {
    set cells $::spare_channel_cells
  }

  set tie [new_spare ${name}_tie $::spare_tie]
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  $tie setDoNotTouch 1

  set flop [new_spare ${name}_flop $::spare_flop]
  [$flop findITerm CLK] connect $::clock_net
  [$flop findITerm SCE] connect $::scan_enable
  [$flop findITerm D] connect $low
  [$flop findITerm RESET_B] connect $high
  if {[place_on_row $flop $x $y]} {
    count_spare tile_flops {*}[inst_centre $flop]
  } else {
    incr unplaced
  }
  # conb_1 keeps a site free on each side (npc.2)
  set tie_x [expr {$x + ([[$flop getMaster] getWidth] + [[$tie getMaster] getWidth]) / 2 + $site_dbu}]
  incr unplaced [expr {![place_on_row $tie $tie_x $y 1]}]
  incr flops

  set gate_index 0
  set half [expr {([llength $cells] + 1) / 2}]
  foreach group [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] \
          row_offset [list $row_dbu [expr {-$row_dbu}]] {
    set width 0
    foreach cell $group {
      incr width [[$db findMaster $cell_prefix$cell] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach cell $group {
      set gate [new_spare ${name}_gate$gate_index $cell]
      tie_inputs $gate $low $high
      $gate setDoNotTouch 1
      set gate_width [[$gate getMaster] getWidth]
      if {[place_on_row $gate [expr {$left + $gate_width / 2}] [expr {$y + $row_offset}]]} {
        count_spare tile_gates {*}[inst_centre $gate]
      } else {
        incr unplaced
      }
      incr left $gate_width
      incr gate_index
      incr gates
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr index
}

foreach cluster $clusters {
  add_cluster {*}$cluster
}
set planned $index

# windows that the pattern leaves short get a cluster on their rows
set tiles_x [expr {int(ceil(([$core xMax] - $core_x0_dbu) / double($tile)))}]
set tiles_y [expr {int(ceil(([$core yMax] - $core_y0_dbu) / double($tile)))}]
array set tile_rows {}
foreach row_y [array names row_pieces] {
  set y0 [expr {$row_y - $core_y0_dbu}]
  set y1 [expr {$y0 + $row_dbu}]
  foreach piece $row_pieces($row_y) {
    lassign $piece x0 x1
    for {set j [expr {$y0 / $tile}]} {$j * $tile < $y1} {incr j} {
      set height [expr {min($y1, ($j + 1) * $tile) - max($y0, $j * $tile)}]
      for {set i [expr {($x0 - $core_x0_dbu) / $tile}]} {$i < $tiles_x && $core_x0_dbu + $i * $tile < $x1} {incr i} {
        set left [expr {max($x0, $core_x0_dbu + $i * $tile)}]
        set right [expr {min($x1, $core_x0_dbu + ($i + 1) * $tile)}]
        set area [expr {double($right - $left) * $height}]
        set key $i,$j
        set tile_rows($key) [expr {[info exists tile_rows($key)] ? $tile_rows($key) + $area : $area}]
      }
    }
  }
}

proc window_total {array_name i0 j0 span} {
  upvar #0 $array_name values
  set total 0
  for {set i $i0} {$i < $i0 + $span} {incr i} {
    for {set j $j0} {$j < $j0 + $span} {incr j} {
      if {[info exists values($i,$j)]} {
        set total [expr {$total + $values($i,$j)}]
      }
    }
  }
  return $total
}

set span [expr {int(round($spare_window / $spare_window_step))}]
set window_area [expr {double($spare_window * $dbu) * $spare_window * $dbu}]
# a cluster can land beside a crowded window, so the scan is repeated
for {set pass 0} {$pass < 3} {incr pass} {
  set before $index
  for {set i0 0} {$i0 + $span <= $tiles_x} {incr i0} {
    for {set j0 0} {$j0 + $span <= $tiles_y} {incr j0} {
      if {[window_total tile_rows $i0 $j0 $span] < 0.5 * $window_area} {
        continue
      }
      if {[window_total tile_gates $i0 $j0 $span] >= $spare_window_gates \
          && [window_total tile_flops $i0 $j0 $span] >= $spare_window_flops} {
        continue
      }
      set best ""
      set best_distance 0
      for {set i $i0} {$i < $i0 + $span} {incr i} {
        for {set j $j0} {$j < $j0 + $span} {incr j} {
          if {![info exists tile_rows($i,$j)] || $tile_rows($i,$j) < 0.9 * $tile * $tile} {
            continue
          }
          set distance [expr {hypot($i - $i0 - $span / 2.0, $j - $j0 - $span / 2.0)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $i $j]
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best i j
      add_cluster channel [expr {($core_x0_dbu + ($i + 0.5) * $tile) / $dbu}] [expr {($core_y0_dbu + ($j + 0.5) * $tile) / $dbu}]
    }
  }
  if {$index == $before} {
    break
  }
}
puts "spares: [expr {$index - $planned}] clusters added for short windows"

if {$unplaced > 0} {
  stage_failure "$unplaced spare cells found no free site"
}

global_connect
set instances [llength [$block getInsts]]
puts [format "spares: %d clusters, %d gates, %d flops, %.2f%% of %d instances" \
  $index $gates $flops [expr {100.0 * ($gates + $flops) / $instances}] $instances]

save_stage 5_spares
