source [file join [file dirname [info script]] settings.tcl]

read_design_views
read_db $results/3_pdn.odb
read_timing_setup
set_thread_count $threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $results/reports
file mkdir $report_dir

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# soft blockages
foreach box $place_soft_blockages {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
}

# one tie cell per load
repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/HI

# unit regions
# A unit's registers and the logic in their input cones, as far back as the
# next register, form the group. Repair buffers join no group and stay free.
proc input_cone {pattern} {
  set cells [dict create]
  set pending {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      dict set cells [$inst getName] $inst
      lappend pending $inst
    }
  }
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {![$iterm isInputSignal] || [$mterm getName] in {CLK SCE SCD RESET_B SET_B}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential]
            || [dict exists $cells [$source getName]]} {
          continue
        }
        dict set cells [$source getName] $source
        lappend pending $source
      }
    }
  }
  return [dict values $cells]
}

lassign [macro_grid_edges] columns rows
set core [$block getCoreArea]
set region_x0 [expr {[$core xMin] / double($dbu)}]
set region_x1 [expr {[lindex $columns 1 0] - $fp_macro_halo}]
set region_y0 [expr {[lindex $rows 1 1] + $fp_macro_halo}]
foreach {pattern depth} $place_unit_regions {
  set name [string map {. "" * "" \[ "" \] ""} $pattern]
  set region_y1 [expr {[lindex $rows 2 0] + $depth}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $region_x0] [um $region_y0] [um $region_x1] [um $region_y1]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  set cells [input_cone $pattern]
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "region %s: %d cells, %.0f um2, box %.1f %.1f %.1f %.1f" $name [llength $cells] $area \
    $region_x0 $region_y0 $region_x1 $region_y1]
}

# pins from a first placement, then the timing-driven placement
global_placement -skip_io -density $place_density
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20
global_placement -timing_driven -routability_driven -density $place_density

# density by region
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set regions [list \
  open_slot [list $core_x0 [lindex $rows 2 0] [lindex $columns 1 0] $core_y1] \
  row_channel_south [list $core_x0 [lindex $rows 0 1] [lindex $columns 2 1] [lindex $rows 1 0]] \
  row_channel_north [list $core_x0 [lindex $rows 1 1] [lindex $columns 2 1] [lindex $rows 2 0]] \
  column_channel_west [list [lindex $columns 0 1] $core_y0 [lindex $columns 1 0] [lindex $rows 2 0]] \
  column_channel_east [list [lindex $columns 1 1] $core_y0 [lindex $columns 2 0] $core_y1] \
  east_strip [list [lindex $columns 2 1] $core_y0 $core_x1 $core_y1]]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

set bin $place_density_bin
set bins_x [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
set bins_y [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]
array set bin_rows {}
array set bin_cells {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set by [expr {int(($y0 + $y1) / 2.0 - $core_y0) / int($bin)}]
  for {set bx [expr {int(($x0 - $core_x0) / $bin)}]} {$bx < $bins_x} {incr bx} {
    set b0 [expr {$core_x0 + $bx * $bin}]
    if {$b0 >= $x1} {
      break
    }
    set width [overlap $x0 $x1 $b0 [expr {$b0 + $bin}]]
    set bin_rows($bx,$by) [expr {[info exists bin_rows($bx,$by)] ? $bin_rows($bx,$by) + $width * ($y1 - $y0) : $width * ($y1 - $y0)}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set key [expr {int(($x - $core_x0) / $bin)}],[expr {int(($y - $core_y0) / $bin)}]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set bin_cells($key) [expr {[info exists bin_cells($key)] ? $bin_cells($key) + $area : $area}]
}

set report [open $report_dir/place_global_density.rpt w]
puts $report [format "%-20s %12s %12s %8s %8s" region cells_um2 rows_um2 density peak]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set cells 0.0
  set rows_area 0.0
  set peak 0.0
  foreach key [array names bin_rows] {
    lassign [split $key ,] bx by
    set cx [expr {$core_x0 + ($bx + 0.5) * $bin}]
    set cy [expr {$core_y0 + ($by + 0.5) * $bin}]
    if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} {
      continue
    }
    set used [expr {[info exists bin_cells($key)] ? $bin_cells($key) : 0.0}]
    set cells [expr {$cells + $used}]
    set rows_area [expr {$rows_area + $bin_rows($key)}]
    if {$bin_rows($key) > 0.25 * $bin * $bin} {
      set peak [expr {max($peak, $used / $bin_rows($key))}]
    }
  }
  set density [expr {$rows_area > 0 ? $cells / $rows_area : 0.0}]
  puts $report [format "%-20s %12.0f %12.0f %8.3f %8.3f" $name $cells $rows_area $density $peak]
}
close $report
puts [exec cat $report_dir/place_global_density.rpt]

# congestion
# Cells still stand over the macros before legalization, so this route
# overstates the overflow; the detailed placement stage routes the legal one.
global_route -allow_congestion -congestion_report_file $report_dir/place_global_congestion.rpt \
  -verbose

# timing at placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

# gate checks: constraints, macros, supplies
set open_endpoints {}
foreach pin [layout_unconstrained_endpoints] {
  # scan data inputs stay open until the chains are stitched
  if {![string match */SCD $pin]} {
    lappend open_endpoints $pin
  }
}
if {[llength $open_endpoints] > 0} {
  stage_failure "unconstrained endpoints: [llength $open_endpoints], first [lrange $open_endpoints 0 4]"
}

set core_box [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    stage_failure "macro $name is not fixed"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] \
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    stage_failure "macro $name leaves the core"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    stage_failure "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    stage_failure "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macro_boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      stage_failure "macro $name overlaps another macro"
    }
  }
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  stage_failure "$open_supplies supply pins unconnected"
}
# cells are not on their rails until detailed placement
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    stage_failure "power grid of $net: $message"
  }
}

save_stage 4_place_global
