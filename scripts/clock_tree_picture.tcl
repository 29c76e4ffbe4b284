set def $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)
set clock_port [expr {[info exists ::env(PICTURE_CLOCK)] ? $::env(PICTURE_CLOCK) : "cclk"}]
set sink_lines [expr {[info exists ::env(PICTURE_SINK_LINES)] && $::env(PICTURE_SINK_LINES)}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(SRAM_LEF)
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set line_layer [[ord::get_db_tech] findLayer met1]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  return [regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+|buf|inv|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}

# tree by level, from the port
set bterm [$block findBTerm $clock_port]
# The viewer's session ends with status 0 on exit, whatever its code, so a
# failure is raised as an error, which ends it with status 1.
if {$bterm eq "NULL"} {
  error "clock tree picture: no port $clock_port"
}
set box [[lindex [$bterm getBPins] 0] getBBox]
set port_place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
set stages {}
set cells {}
set leaves {}
set queue [list [list [$bterm getNet] $port_place 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net source level
  set loads {}
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [output_iterm $inst]
    if {$out eq "NULL" || ![is_tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}
        || [$out getNet] eq "NULL"} {
      if {$sink_lines} {
        lappend loads [pin_place $iterm]
      }
      continue
    }
    lappend loads [pin_place $iterm]
    incr tree_loads
    dict set cells [$inst getName] [list [expr {$level + 1}] $inst]
    lappend queue [list [$out getNet] [pin_place $out] [expr {$level + 1}]]
  }
  lappend stages [list $net $source $level $loads]
  if {$level > 0 && $tree_loads == 0} {
    dict set leaves [$net getName] 1
  }
}
set depth [tcl::mathfunc::max {*}[lmap stage $stages {lindex $stage 2}]]

# lines from each driver to its loads
# The routes are taken off the tree's nets and each net is drawn again as
# L-shaped met1 paths, since the viewer shows highlighted nets by their shapes.
# Lines to the registers are left out unless PICTURE_SINK_LINES is set,
# because at full fanout they cover the levels above them.
set bands 6
foreach stage $stages {
  lassign $stage net source level loads
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  lassign $source x0 y0
  foreach load $loads {
    lassign $load x1 y1
    $encoder newPath $line_layer ROUTED
    $encoder addPoint $x0 $y0
    if {$x1 != $x0} {
      $encoder addPoint $x1 $y0
    }
    if {$y1 != $y0} {
      $encoder addPoint $x1 $y1
    }
  }
  $encoder end
  gui::highlight_net [$net getName] [expr {min($bands - 1, $level * $bands / ($depth + 1))}]
}

# markers: root and trunk, region drivers, clock gates with their copies, leaf buffers
# Cells are a few pixels wide at this scale, so labels stand in for them.
set per_level [dict create]
dict for {name info} $cells {
  dict incr per_level [lindex $info 0]
}
set trunk_depth 0
while {[dict exists $per_level [expr {$trunk_depth + 1}]] && [dict get $per_level [expr {$trunk_depth + 1}]] <= 4} {
  incr trunk_depth
}
set counts [dict create root 0 trunk 0 region 0 gate 0 leaf 0]
dict for {name info} $cells {
  lassign $info level inst
  set out_net [[output_iterm $inst] getNet]
  lassign [pin_place [output_iterm $inst]] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {[is_gate $inst]} {
    gui::add_label $x $y G center yellow 12
    dict incr counts gate
  } elseif {[string match ${clock_port}_region_* [$inst getName]]} {
    gui::add_label $x $y R center orange 14
    dict incr counts region
  } elseif {$level <= $trunk_depth} {
    gui::add_label $x $y [expr {$level == 1 ? "root" : "T$level"}] center white 14
    dict incr counts [expr {$level == 1 ? "root" : "trunk"}]
  } elseif {[dict exists $leaves [$out_net getName]]} {
    gui::add_label $x $y + center cyan 8
    dict incr counts leaf
  }
}
puts [format "clock tree picture: %s, %d nets over %d levels, trunk to level %d, %s" $clock_port \
  [llength $stages] $depth $trunk_depth $counts]

set die [$block getDieArea]
set resolution [expr {[$die dx] / double($dbu) / 1200.0}]
save_image -resolution $resolution \
  -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} $image
