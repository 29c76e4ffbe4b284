source [file join [file dirname [info script]] settings.tcl]

read_design_views
read_verilog $netlist
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master_name} {
  set master [$::db findMaster $master_name]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# measured cell area
set macros {}
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [master_area [$master getName]]
  set cell_area [expr {$cell_area + $area}]
  set scan_name [scan_master_name [$master getName]]
  if {$scan_name ne ""} {
    set scan_area [expr {$scan_area + [master_area $scan_name] - $area}]
  }
}
if {[llength $macros] != 8} {
  stage_failure "expected 8 $sram_master instances, found [llength $macros]"
}

set sram [$db findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set macro_area [expr {8 * $macro_width * $macro_height}]

# spare clusters and taps, estimated from the outline they depend on
set cell_prefix sky130_fd_sc_hd__
set spare_flop_area [expr {[master_area $cell_prefix$spare_flop] + [master_area $cell_prefix$spare_tie]}]
set channel_cluster_area $spare_flop_area
foreach cell $spare_channel_cells {
  set channel_cluster_area [expr {$channel_cluster_area + [master_area $cell_prefix$cell]}]
}
set slot_cluster_area $spare_flop_area
foreach cell [lindex $spare_slot_cells 0] {
  set slot_cluster_area [expr {$slot_cluster_area + [master_area $cell_prefix$cell]}]
}
set tap_share [expr {[master_area $tap_master] / ($row_height * 2 * $tap_distance)}]

lassign $fp_die_margin margin_x margin_y
set spare_area 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set free_area [expr {(($cell_area + $scan_area) * (1 + $fp_repair_allowance) + $spare_area) \
                         / ($fp_utilization - $tap_share)}]
  set total [expr {$macro_area + $free_area}]
  # die is aspect:1, core is the die less its margins
  set a $fp_aspect
  set b [expr {2 * $a * $margin_y - 2 * $margin_x}]
  set c [expr {4 * $margin_x * $margin_y - $total}]
  set core_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set core_width [expr {$a * ($core_height + 2 * $margin_y) - 2 * $margin_x}]
  # lines along two row channels, five column segments and three beside the
  # east strip, crossing corners, and the slot grid, whose outer ring takes
  # channel clusters
  set row_rows [expr {($core_height - 2 * $fp_edge_strip - 3 * $macro_height) / 2 - 2 * $fp_macro_halo}]
  set column_rows [expr {($core_width - $fp_east_strip - 3 * $macro_width) / 2 - 2 * $fp_macro_halo}]
  foreach name {row_lines column_lines} width [list $row_rows $column_rows] {
    set $name [expr {$width <= 2 * $spare_line_reach ? 1 : int(ceil(($width - 2 * $spare_line_reach) / (2 * $spare_line_reach - 4))) + 1}]
  }
  set slot_x [expr {int(ceil($macro_width / $spare_slot_pitch)) + 1}]
  set slot_y [expr {int(ceil($macro_height / $spare_slot_pitch)) + 1}]
  set slot_ring [expr {2 * ($slot_x + $slot_y) - 4}]
  set along [expr {ceil($macro_height / $spare_channel_pitch)}]
  set channel_count [expr {2 * $row_lines * ceil($core_width / $spare_channel_pitch) \
                         + (5 * $column_lines + 3) * $along + 40 + $slot_ring}]
  set slot_count [expr {$slot_x * $slot_y - $slot_ring}]
  set spare_area [expr {$channel_count * $channel_cluster_area + $slot_count * $slot_cluster_area}]
}

set die_height [expr {ceil(($core_height + 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {round($fp_aspect * $die_height / $site_width) * $site_width}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set core_y1 [expr {$die_height - $margin_y}]
puts [format "floorplan: cells %.0f um2, scan %.0f, repair %.0f, spares %.0f, taps %.1f%% of rows" \
  $cell_area $scan_area [expr {($cell_area + $scan_area) * $fp_repair_allowance}] $spare_area \
  [expr {100 * $tap_share}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
make_tracks

# edge strips
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {$low < $core_y0 + $fp_edge_strip - 0.001 || $high > $core_y1 - $fp_edge_strip + 0.001} {
    odb::dbRow_destroy $row
  }
}

# macro grid
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc macro_bottom_on_edge_grid {bottom direction} {
  set top [expr {$bottom + $::macro_height - $::fp_macro_edge_offset}]
  set step [expr {$direction > 0 ? ceil($top / $::fp_macro_edge_grid) : floor($top / $::fp_macro_edge_grid)}]
  return [expr {$step * $::fp_macro_edge_grid + $::fp_macro_edge_offset - $::macro_height}]
}

set column_x(0) $core_x0
set column_x(2) [snap [expr {$core_x1 - $fp_east_strip - $macro_width}] $site_width]
set column_gap [expr {($column_x(2) - $column_x(0) - 2 * $macro_width) / 2.0}]
set column_x(1) [snap [expr {$column_x(0) + $macro_width + $column_gap}] $site_width]

set row_y(0) [macro_bottom_on_edge_grid [expr {$core_y0 + $fp_edge_strip}] 1]
set row_y(2) [macro_bottom_on_edge_grid [expr {$core_y1 - $fp_edge_strip - $macro_height}] -1]
set row_y(1) [macro_bottom_on_edge_grid [expr {($row_y(0) + $row_y(2)) / 2.0}] 1]

set row_channel [expr {min($row_y(1) - $row_y(0), $row_y(2) - $row_y(1)) - $macro_height}]
set column_channel [expr {$column_gap}]
puts [format "floorplan: row channels %.2f um, column channels %.2f um, east strip %.2f um" \
  $row_channel $column_channel [expr {$core_x1 - $column_x(2) - $macro_width}]]
if {$row_channel < 2 * $fp_macro_halo + $fp_min_row_width || $column_channel < 2 * $fp_macro_halo + $fp_min_row_width} {
  stage_failure "channels too narrow for rows beside the halos"
}

# delay lines to positions, by instance name and carrier index
proc carrier_index {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {\[([0-9]+)\]} $name -> index]} {
    stage_failure "no carrier index in macro name $name"
  }
  return $index
}

set placed 0
foreach pattern [list $macro_return_pattern $macro_transmit_pattern] \
        positions [list $macro_return_positions $macro_transmit_positions] {
  set group {}
  foreach inst $macros {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend group [list [carrier_index $inst] $inst]
    }
  }
  if {[llength $group] != [llength $positions]} {
    stage_failure "macros matching $pattern: [llength $group], positions: [llength $positions]"
  }
  foreach entry [lsort -integer -index 0 $group] position $positions {
    set inst [lindex $entry 1]
    lassign $position row column
    set orientation [dict get $macro_orientation $position]
    set x [expr {round($column_x($column) * $dbu)}]
    set y [expr {round($row_y($row) * $dbu)}]
    $inst setOrient $orientation
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-45s row %d column %d %-4s at %.3f %.3f" \
      [string map {\\ ""} [$inst getName]] $row $column $orientation $column_x($column) $row_y($row)]
    incr placed
  }
}
if {$placed != 8} {
  stage_failure "placed $placed of 8 macros"
}

# taps, rows cut around the halos
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo -row_min_width $fp_min_row_width

# pins
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

save_stage 1_floorplan
