# power and repair cells of a routed layout by group, from a table of power by instance
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [setting_from_env CHECK_LAYOUT $results/final.odb]
set power_table [setting_from_env POWER_TABLE ""]
set report_file [setting_from_env CHECK_REPORT ""]

if {$power_table eq "" || ![file exists $power_table]} {
  stage_failure "no power table: '$power_table'"
}

read_design_views
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc bare {name} {
  return [string map {\\ ""} $name]
}

# power by instance, in W: internal, switching, leakage, total
set power [dict create]
set table [open $power_table]
gets $table header
if {[lindex [split $header \t] 0] ne "instance" || [llength [split $header \t]] != 6} {
  stage_failure "unexpected power table header: $header"
}
set rows 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    stage_failure "unparsed power table line: $line"
  }
  dict set power [lindex $fields 0] [lrange $fields 2 5]
  incr rows
}
close $table

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc unit_of_name {name} {
  set name [bare $name]
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc is_clock_gate {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}

# kinds, as the cell counts give them
proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[regexp {__(fill|tapvpwrvgnd|decap)_[0-9]+$} [$master getName]]} {
    return fill
  }
  set kind [layout_inserted_kind $name]
  if {$kind ne ""} {
    return $kind
  }
  if {[string match $::spare_prefix* $name]} {
    return spare
  }
  if {[string match port_buffer_* $name] || [string match sram_pin_buffer_* $name] || [string match scan_en_tree* $name]} {
    return design
  }
  if {[is_clock_gate $inst]} {
    return clock_gate
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

set kinds [dict create]
foreach inst [$block getInsts] {
  dict set kinds [$inst getName] [kind_of $inst]
}

proc is_repair {inst} {
  return [expr {[dict get $::kinds [$inst getName]] in {setup design hold antenna}}]
}

# logic by unit: each gate goes to the unit of the first register or macro
# whose input cone reaches it, walking back through repair cells
set units [dict create]
set pending {}
foreach inst [$block getInsts] {
  set kind [dict get $kinds [$inst getName]]
  if {$kind in {register clock_gate sram}} {
    set unit [unit_of_name [$inst getName]]
    dict set units [$inst getName] $unit
    lappend pending [list $inst $unit]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {![dict exists $units [$inst getName]] && [dict get $kinds [$inst getName]] in {logic setup design hold}} {
          dict set units [$inst getName] port
          lappend pending [list $inst port]
        }
      }
    }
  }
}
set head 0
while {$head < [llength $pending]} {
  lassign [lindex $pending $head] inst unit
  incr head
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK GATE SCE SCD RESET_B SET_B}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $units [$source getName]] || [dict get $kinds [$source getName]] ni {logic setup design hold}} {
        continue
      }
      dict set units [$source getName] $unit
      lappend pending [list $source $unit]
    }
  }
}

# groups
set group_names {
  register "registers"
  clock "clock tree"
  clock_gate "clock gates"
  setup "setup repair"
  design "slew, load, wire, port and SRAM pin buffers"
  hold "hold buffers"
  antenna "antenna diodes"
  spare "spares and their ties"
  sram "SRAM macros"
  fill "fill and taps"
}
foreach {group text} $group_names {
  dict set group_power $group {0.0 0.0 0.0 0.0}
  dict set group_cells $group 0
}
dict set group_names logic "logic"
set unit_power [dict create]
set missing 0

proc add_power {dictname key values} {
  upvar $dictname table
  if {![dict exists $table $key]} {
    dict set table $key {0.0 0.0 0.0 0.0}
  }
  dict set table $key [lmap a [dict get $table $key] b $values {expr {$a + $b}}]
}

set matched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set key [bare $name]
  set kind [dict get $kinds $name]
  if {![dict exists $power $key]} {
    if {$kind ni {fill}} {
      incr missing
    }
    continue
  }
  incr matched
  set values [dict get $power $key]
  if {$kind eq "logic"} {
    set unit [expr {[dict exists $units $name] ? [dict get $units $name] : "unreached"}]
    add_power unit_power "logic $unit" $values
    add_power group_power logic $values
    dict incr group_cells logic
  } else {
    add_power group_power $kind $values
    dict incr group_cells $kind
    if {$kind eq "register"} {
      add_power unit_power "registers [unit_of_name $name]" $values
    }
  }
}
if {$missing > 0} {
  stage_failure "$missing cells of the layout have no row in the power table"
}
if {$matched != $rows} {
  puts "power table rows without a cell of the layout: [expr {$rows - $matched}]"
}

set lines {}
lappend lines "power by group, from [file normalize $power_table]"
lappend lines [format "%-46s %7s %9s %9s %9s %9s" group cells internal switching leakage total_mw]
set total 0.0
foreach group {register clock clock_gate setup design hold antenna logic spare sram fill} {
  lassign [dict get $group_power $group] internal switching leakage sum
  set total [expr {$total + $sum}]
  lappend lines [format "%-46s %7d %9.3f %9.3f %9.3f %9.3f" [dict get $group_names $group] [dict get $group_cells $group] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
}
lappend lines [format "%-46s %7s %9s %9s %9s %9.3f" total "" "" "" "" [expr {$total * 1e3}]]
lappend lines ""
lappend lines "registers and logic by unit"
lappend lines [format "%-46s %9s" group total_mw]
foreach key [lsort [dict keys $unit_power]] {
  lappend lines [format "%-46s %9.3f" $key [expr {[lindex [dict get $unit_power $key] 3] * 1e3}]]
}

# setup repair by the connection it serves
# Each repair tree runs from a driver that is not a repair cell, through
# repair cells, to its loads. Its length is the largest distance from the
# driver's pin to a load pin.
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc is_repeater {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc tree_loads {net} {
  set loads {}
  set repairs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict get $::kinds [$inst getName]] in {setup design hold} && [is_repeater $inst]} {
      lappend repairs $inst
      lassign [tree_loads [[output_iterm $inst] getNet]] more_loads more_repairs
      lappend loads {*}$more_loads
      lappend repairs {*}$more_repairs
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return [list $loads $repairs]
}

proc load_unit {load} {
  if {[catch {$load getInst} inst]} {
    return port
  }
  set name [$inst getName]
  if {[dict exists $::units $name]} {
    return [dict get $::units $name]
  }
  return [unit_of_name $name]
}

set connections [dict create]
set seen [dict create]
foreach inst [$block getInsts] {
  set kind [dict get $kinds [$inst getName]]
  if {$kind ni {logic register clock_gate spare} && !($kind eq "setup" && ![is_repeater $inst])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [tree_loads [$iterm getNet]] loads repairs
    set setup_cells [lmap cell $repairs {expr {[dict get $kinds [$cell getName]] eq "setup" ? $cell : [continue]}}]
    if {[llength $setup_cells] == 0} {
      continue
    }
    set from [expr {$kind eq "logic" && [dict exists $units [$inst getName]] ? [dict get $units [$inst getName]] : [unit_of_name [$inst getName]]}]
    lassign [pin_place $iterm] x0 y0
    set far 0.0
    set to_units [dict create]
    foreach load $loads {
      if {[catch {$load getInst}]} {
        set box [[lindex [$load getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } else {
        lassign [pin_place $load] x y
      }
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
      dict incr to_units [load_unit $load]
    }
    set to [lindex [lsort -stride 2 -index 1 -integer -decreasing $to_units] 0]
    if {[dict size $to_units] > 1} {
      set to "$to +[expr {[dict size $to_units] - 1}]"
    }
    set band [expr {$far < 100 ? "<100" : $far < 300 ? "100-300" : $far < 1000 ? "300-1000" : ">=1000"}]
    set cell_power 0.0
    foreach cell $setup_cells {
      set key [bare [$cell getName]]
      if {[dict exists $power $key]} {
        set cell_power [expr {$cell_power + [lindex [dict get $power $key] 3]}]
      }
    }
    set key [list $from $to $band]
    if {![dict exists $connections $key]} {
      dict set connections $key {0 0 0.0 0.0}
    }
    lassign [dict get $connections $key] trees cells length watts
    dict set connections $key [list [incr trees] [expr {$cells + [llength $setup_cells]}] \
      [expr {$length + $far}] [expr {$watts + $cell_power}]]
  }
}

lappend lines ""
lappend lines "setup repair by connection: driving unit, loading unit (+ further units), driver to farthest load in um"
lappend lines [format "%-16s %-22s %-9s %6s %6s %9s %9s" from to length trees cells mean_um power_mw]
set ranked {}
dict for {key values} $connections {
  lappend ranked [list [lindex $values 1] $key $values]
}
set total_cells 0
foreach entry [lsort -integer -decreasing -index 0 $ranked] {
  lassign $entry cells key values
  lassign $key from to band
  lassign $values trees cells length watts
  incr total_cells $cells
  lappend lines [format "%-16s %-22s %-9s %6d %6d %9.0f %9.3f" $from $to $band $trees $cells \
    [expr {$length / $trees}] [expr {$watts * 1e3}]]
}
set gates 0
foreach inst [$block getInsts] {
  if {[dict get $kinds [$inst getName]] eq "setup" && ![is_repeater $inst]} {
    incr gates
  }
}
lappend lines "setup repair buffers and inverters in trees: $total_cells; setup repair gates (clones, remapped gates): $gates; setup repair cells: [dict get $group_cells setup]"

puts [join $lines \n]
if {$report_file ne ""} {
  set out [open $report_file w]
  puts $out [join $lines \n]
  close $out
}
