# clock tree structure and arrivals on a routed layout
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [setting_from_env CHECK_LAYOUT $results/final.odb]
set spef_dir [setting_from_env CLOCK_SPEF_DIR ""]

read_corner_views
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_def $layout
}
set ::clock_tree_built 1
read_timing_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_cell {inst} {
  return [regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+|buf|inv|sdlclkp|dlclkp|mux2)_} [[$inst getMaster] getName]]
}

proc place_of {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# walk from the clock port, one record a sink: the cells on its way
proc walk {net path} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out [output_iterm $inst]
    if {$out ne "NULL" && [is_clock_cell $inst] && [$iterm getMTerm] ne "NULL"
        && [[$iterm getMTerm] getName] in {A CLK A0 A1}} {
      if {[string match *mux2* $master] && [[$iterm getMTerm] getName] ni {A0 A1}} {
        continue
      }
      # a load cell whose output is left open (the router's antenna loads)
      if {[$out getNet] eq "NULL"} {
        incr ::open_loads
        continue
      }
      walk [$out getNet] [concat $path [list $inst]]
    } else {
      lappend ::sinks [list $iterm $path]
    }
  }
}

foreach clock {cclk rclk} {
  set ::sinks {}
  set ::open_loads 0
  set port_net [[$block findBTerm $clock] getNet]
  walk $port_net {}
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  puts [format "clock %s: pin at (%.1f, %.1f), %d sinks" $clock \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [llength $::sinks]]

  # levels and gates
  array unset levels
  array unset gates
  array unset kinds
  set sram_gates {}
  foreach sink $::sinks {
    lassign $sink iterm path
    set depth [llength $path]
    incr levels($depth)
    set gate_count 0
    foreach inst $path {
      if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        incr gate_count
      }
    }
    incr gates($gate_count)
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
    if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
      set kind gate
    }
    incr kinds($kind)
  }
  foreach depth [lsort -integer [array names levels]] {
    puts [format "  cells from pin to sink %2d: %6d sinks" $depth $levels($depth)]
  }
  foreach count [lsort -integer [array names gates]] {
    puts [format "  clock gates on the way %d: %6d sinks" $count $gates($count)]
  }
  foreach kind [lsort [array names kinds]] {
    puts [format "  sinks that are %s: %d" $kind $kinds($kind)]
  }
  puts "  load cells with an open output: $::open_loads"

  # the first cells from the pin
  set first {}
  foreach sink $::sinks {
    set path [lindex $sink 1]
    for {set index 0} {$index < [llength $path]} {incr index} {
      set inst [lindex $path $index]
      dict set first $index [$inst getName] [list [[$inst getMaster] getName] [place_of [output_iterm $inst]]]
    }
  }
  dict set tree_levels $clock $first
  dict for {index cells} $first {
    if {$index >= 4} {
      continue
    }
    if {[dict size $cells] <= 6} {
      dict for {name info} $cells {
        lassign $info master place
        puts [format "  level %d: %s %s at (%.1f, %.1f)" [expr {$index + 1}] $name $master {*}$place]
      }
    } else {
      puts [format "  level %d: %d cells" [expr {$index + 1}] [dict size $cells]]
    }
  }

  # macro clock pins: the cells before them
  foreach sink $::sinks {
    lassign $sink iterm path
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set names [lmap inst $path {regsub {sky130_fd_sc_hd__} [[$inst getMaster] getName] ""}]
      puts [format "  macro %s/%s: %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [join $names " > "]]
    }
  }
}

# arrivals at each corner, on extracted parasitics when given
foreach corner $corners {
  if {$spef_dir ne ""} {
    set name [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
    read_spef -corner $corner $spef_dir/$name.spef
  } else {
    layout_extract_for_timing [set extraction_rules_$corner]
  }
}
foreach corner $corners {
  puts "corner $corner"
  report_clock_latency -scenes $corner -digits 3
  report_clock_skew -scenes $corner -digits 3
}

# level by level: cells, their spread, and the clock's arrival at their outputs
proc output_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}

dict for {clock by_level} $tree_levels {
  puts "clock $clock by level"
  puts [format "  %5s %6s %-11s %-11s %-42s %s" level cells x_um y_um "arrival at outputs, late (ns)" "cells by kind"]
  dict for {index cells} $by_level {
    set masters [dict create]
    set xs {}
    set ys {}
    set arrivals [dict create]
    dict for {name info} $cells {
      lassign $info master place
      dict incr masters [regsub {sky130_fd_sc_hd__} $master ""]
      lappend xs [lindex $place 0]
      lappend ys [lindex $place 1]
      set pin [get_pins -quiet "[string map {\\ ""} $name]/[expr {[string match *dlclkp* $master] ? "GCLK" : "X"}]"]
      if {$pin eq ""} {
        set pin [lindex [get_pins -quiet -of_objects [get_cells [string map {\\ ""} $name]] -filter "direction == output"] 0]
      }
      foreach corner $::corners {
        set time [output_arrival $pin $corner $clock]
        if {$time ne ""} {
          dict lappend arrivals $corner $time
        }
      }
    }
    set kind_text [join [lmap {master count} $masters {format "%s %d" $master $count}] ", "]
    set times {}
    foreach corner $::corners {
      if {[dict exists $arrivals $corner]} {
        set values [dict get $arrivals $corner]
        lappend times [format "%s %.3f-%.3f" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      } else {
        lappend times "$corner none"
      }
    }
    puts [format "  %5d %6d %-11s %-11s %-42s %s" [expr {$index + 1}] [dict size $cells] \
      [format "%.0f-%.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] \
      [format "%.0f-%.0f" [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] [join $times ", "] $kind_text]
  }
}

# gated and free branches and all registers: levels and the arrival at the register pins, by corner
foreach clock {cclk rclk} {
  set ::sinks {}
  walk [[$block findBTerm $clock] getNet] {}
  set branches [dict create]
  foreach sink $::sinks {
    lassign $sink iterm path
    if {[[[$iterm getInst] getMaster] isBlock] || [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]
        || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set branch free
    foreach inst $path {
      if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        set branch gated
      }
    }
    set pin [get_pins -quiet "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "clock tree report: no timing pin for [[$iterm getInst] getName]"
    }
    dict lappend branches $branch [list $pin [llength $path]]
    dict lappend every all [list $pin [llength $path]]
  }
  if {[info exists every]} {
    set branches [dict merge $branches $every]
    unset every
  }
  puts "clock $clock by branch"
  puts [format "  %-6s %6s %-7s %s" branch sinks levels "arrival at register pins, min mean max and skew (ns)"]
  dict for {branch members} $branches {
    set depths [lmap member $members {lindex $member 1}]
    set times {}
    foreach corner $::corners {
      set values {}
      foreach member $members {
        set time [output_arrival [lindex $member 0] $corner $clock]
        if {$time eq ""} {
          error "clock tree report: no arrival at [get_full_name [lindex $member 0]] at $corner"
        }
        lappend values $time
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend times [format "%s %.3f %.3f %.3f, %.3f" $corner $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        $high [expr {$high - $low}]]
    }
    puts [format "  %-6s %6d %-7s %s" $branch [llength $members] \
      "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" [join $times "; "]]
  }
}
