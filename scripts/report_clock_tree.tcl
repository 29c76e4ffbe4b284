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
  return [regexp {__(clkbuf|clkinv|clkdlybuf|buf|inv|sdlclkp|dlclkp|mux2)_} [[$inst getMaster] getName]]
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
      walk [$out getNet] [concat $path [list $inst]]
    } else {
      lappend ::sinks [list $iterm $path]
    }
  }
}

foreach clock {cclk rclk} {
  set ::sinks {}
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

  # the first cells from the pin
  set first {}
  foreach sink $::sinks {
    set path [lindex $sink 1]
    for {set index 0} {$index < min(4, [llength $path])} {incr index} {
      set inst [lindex $path $index]
      dict set first $index [$inst getName] [list [[$inst getMaster] getName] [place_of [output_iterm $inst]]]
    }
  }
  dict for {index cells} $first {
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
