# clock trunk
# The loads of the clock are split in halves by weight along the longer side
# of their box, $trunk_levels times. Each part gets a region driver at the load
# nearest its centre, and the splits get buffers midway between the cells
# below them, so that every branch of the trunk has the same depth and about
# the same length of wire. A gate counts with the registers behind it.
proc load_weight {iterm} {
  set gated [[$iterm getInst] findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    return 1
  }
  return [expr {max(1, [llength [[$gated getNet] getITerms]] - 1)}]
}

proc split_by_weight {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set total [tcl::mathop::+ {*}[lmap load $loads {lindex $load 3}]]
  set sum 0
  set index 0
  foreach load $sorted {
    incr sum [lindex $load 3]
    incr index
    if {2 * $sum >= $total} {
      break
    }
  }
  set index [expr {min(max($index, 1), [llength $sorted] - 1)}]
  return [list [lrange $sorted 0 [expr {$index - 1}]] [lrange $sorted $index end]]
}

# the nearest place outside every macro and its halo
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set halo [expr {int($::fp_macro_halo * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves {}
    if {$x0 > [$core xMin]} {
      lappend moves [list [expr {$x - $x0}] $x0 $y]
    }
    if {$x1 < [$core xMax]} {
      lappend moves [list [expr {$x1 - $x}] $x1 $y]
    }
    if {$y0 > [$core yMin]} {
      lappend moves [list [expr {$y - $y0}] $x $y0]
    }
    if {$y1 < [$core yMax]} {
      lappend moves [list [expr {$y1 - $y}] $x $y1]
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc clock_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] \
    [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_cell {name x y} {
  lassign [clear_of_macros $x $y] x y
  set inst [clock_cell $::trunk_buffer $name $x $y]
  lappend ::trunk_cells $inst
  return $inst
}

# Returns the cells that the level above drives, with their mean place. A cell
# stands at every second split, so that each drives four, and the root at the
# pin drives the cells of the second split.
proc build_trunk {loads levels path} {
  if {$levels == 0} {
    set total [tcl::mathop::+ {*}[lmap load $loads {lindex $load 3}]]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap load $loads {expr {[lindex $load 1] * [lindex $load 3]}}]] / double($total)}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap load $loads {expr {[lindex $load 2] * [lindex $load 3]}}]] / double($total)}]
    set nearest [lindex [lsort -real -index 0 [lmap load $loads {
      list [expr {abs([lindex $load 1] - $mean_x) + abs([lindex $load 2] - $mean_y)}] {*}[lrange $load 1 2]
    }]] 0]
    set driver [trunk_cell ${::trunk_clock}_region_$path [lindex $nearest 1] [lindex $nearest 2]]
    set net [[$driver findITerm X] getNet]
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::region_nets $net
    lassign [$driver getLocation] x y
    return [list [list $driver] $x $y]
  }
  lassign [split_by_weight $loads] low high
  lassign [build_trunk $low [expr {$levels - 1}] ${path}0] first x0 y0
  lassign [build_trunk $high [expr {$levels - 1}] ${path}1] second x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$levels % 2 != 0 || $levels == $::trunk_levels} {
    return [list [concat $first $second] $x $y]
  }
  set node [trunk_cell ${::trunk_clock}_trunk_$path $x $y]
  foreach child [concat $first $second] {
    [$child findITerm A] connect [[$node findITerm X] getNet]
  }
  lassign [$node getLocation] x y
  return [list [list $node] $x $y]
}

# clock branches
# Each load of a region driver starts a branch: a gate with the tree behind
# it, or the tree of the region's free registers. Delay cells at a branch's
# input, named *_trim_*, make its registers see the clock at the time of the
# latest branch. Times are the late arrivals at ss.
proc clock_arrival_at {iterm} {
  set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  set head "($::trunk_clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    stage_failure "no arrival of $::trunk_clock at [get_full_name $pin]"
  }
  return $late
}

proc branch_registers {iterm} {
  set inst [$iterm getInst]
  foreach name {X GCLK} {
    set out [$inst findITerm $name]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      set pins {}
      foreach load [[$out getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend pins {*}[branch_registers $load]
        }
      }
      return $pins
    }
  }
  return [list $iterm]
}

proc region_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${::trunk_clock}_region_* [$inst getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $nets
}

# the branches as they stand: input pin, region net, a sample of registers, trim cells
proc clock_branches {} {
  set branches {}
  foreach net [region_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set chain {}
      while {[string match ${::trunk_clock}_trim_* [[$iterm getInst] getName]]} {
        lappend chain [$iterm getInst]
        [$iterm getInst] setDoNotTouch 0
        foreach load [[[[$iterm getInst] findITerm X] getNet] getITerms] {
          if {![$load isOutputSignal]} {
            set iterm $load
          }
        }
      }
      set registers [branch_registers $iterm]
      set step [expr {max(1, [llength $registers] / $::trim_sample)}]
      set sample {}
      for {set index 0} {$index < [llength $registers]} {incr index $step} {
        lappend sample [lindex $registers $index]
      }
      lappend branches [list $iterm $net $sample $chain]
    }
  }
  return $branches
}

proc branch_arrival {sample} {
  set times [lmap iterm $sample {clock_arrival_at $iterm}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# chains of at most three trim cells, as {delay {masters}}, shortest first
proc trim_chains {} {
  set chains [list [list 0.0 {}]]
  set count [llength $::trim_cells]
  for {set first 0} {$first < $count} {incr first} {
    lappend chains [list [lindex $::trim_delays $first] [list [lindex $::trim_cells $first]]]
    for {set second $first} {$second < $count} {incr second} {
      set pair [list [lindex $::trim_cells $first] [lindex $::trim_cells $second]]
      lappend chains [list [expr {[lindex $::trim_delays $first] + [lindex $::trim_delays $second]}] $pair]
      for {set third $second} {$third < $count} {incr third} {
        lappend chains [list [expr {[lindex $::trim_delays $first] + [lindex $::trim_delays $second]
          + [lindex $::trim_delays $third]}] [concat $pair [list [lindex $::trim_cells $third]]]]
      }
    }
  }
  return [lsort -real -index 0 $chains]
}

proc chain_delay {chain} {
  return [tcl::mathop::+ 0.0 {*}[lmap cell $chain {
    lindex $::trim_delays [lsearch -exact $::trim_cells [[$cell getMaster] getName]]
  }]]
}

# Gives a branch the trim cells named, from its region net to its input pin,
# and returns them. Cells are resized where they stand, added ahead of the
# chain and taken away at its end.
proc set_trim_chain {iterm net chain masters} {
  set block [ord::get_db_block]
  set kept [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  while {[llength $chain] > [llength $masters]} {
    set last [lindex $chain end]
    set input_net [[$last findITerm A] getNet]
    set output_net [[$last findITerm X] getNet]
    $iterm disconnect
    $iterm connect $input_net
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output_net
    set chain [lrange $chain 0 end-1]
  }
  lassign [$iterm getAvgXY] ok x y
  while {[llength $chain] < [llength $masters]} {
    set index 0
    while {[$block findInst ${::trunk_clock}_trim_$index] ne "NULL"} {
      incr index
    }
    set cell [clock_cell [lindex $::trim_cells 0] ${::trunk_clock}_trim_$index $x $y]
    set input [expr {[llength $chain] > 0 ? [[lindex $chain 0] findITerm A] : $iterm}]
    $input disconnect
    $input connect [[$cell findITerm X] getNet]
    [$cell findITerm A] connect $net
    set chain [linsert $chain 0 $cell]
  }
  foreach cell $chain name $masters {
    if {[[$cell getMaster] getName] ne $name} {
      $cell swapMaster [[ord::get_db] findMaster $name]
    }
  }
  [$iterm getInst] setDoNotTouch $kept
  return $chain
}

# The target is the latest branch without trim cells at the first pass. Each
# branch takes the chain whose delay by the table comes nearest to the delay
# that it has by the table plus what it lacks, so that errors of the table are
# taken out from pass to pass, with a small charge for each cell. On a routed design the changed nets are routed again after
# each pass.
proc balance_clock_branches {passes routed} {
  set chains [trim_chains]
  set branches [clock_branches]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set arrivals [lmap branch $branches {branch_arrival [lindex $branch 2]}]
    if {$pass == 0} {
      set untrimmed {}
      foreach branch $branches time $arrivals {
        if {[llength [lindex $branch 3]] == 0} {
          lappend untrimmed $time
        }
      }
      set target [tcl::mathfunc::max {*}$untrimmed]
    }
    puts [format "clock branches, pass %d: %d branches at %.3f to %.3f ns, target %.3f ns" $pass [llength $branches] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
    set changed 0
    if {$routed} {
      global_route -start_incremental
    }
    for {set index 0} {$index < [llength $branches]} {incr index} {
      lassign [lindex $branches $index] iterm net sample chain
      set short [expr {$target - [lindex $arrivals $index]}]
      if {abs($short) < $::trim_tolerance} {
        continue
      }
      set present [chain_delay $chain]
      set wanted [expr {$present + $short}]
      set best [lindex [lsort -real -index 0 [lmap candidate $chains {
        list [expr {abs([lindex $candidate 0] - $wanted) + $::trim_cell_cost * [llength [lindex $candidate 1]]}] \
          {*}$candidate
      }]] 0]
      lassign $best cost delay masters
      if {abs($delay - $wanted) > abs($short) - 0.02} {
        continue
      }
      lset branches $index 3 [set_trim_chain $iterm $net $chain $masters]
      incr changed
    }
    detailed_placement
    if {$routed} {
      global_route -end_incremental
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
    if {$changed == 0} {
      break
    }
  }
  set arrivals [lmap branch $branches {branch_arrival [lindex $branch 2]}]
  set cells 0
  foreach branch $branches {
    foreach cell [lindex $branch 3] {
      set_dont_touch [get_cells [$cell getName]]
      incr cells
    }
  }
  puts [format "clock branches: %d trim cells, branches at %.3f to %.3f ns" $cells \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
