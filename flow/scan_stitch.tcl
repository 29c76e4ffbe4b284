source [file join [file dirname [info script]] settings.tcl]

read_design_views
read_db $results/5_spares.odb
read_timing_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $results/reports
file mkdir $report_dir

# scan flops by clock
set flop_clocks [scan_flop_clocks]
array set domain {}
dict for {name clock} $flop_clocks {
  lappend domain($clock) [$block findInst $name]
}

# order by location: bands from north to south, alternating direction
proc band_order {insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {-int($y / ($::scan_band * $::dbu))}]
    lappend keyed [list $band [expr {$band % 2 == 0 ? $x : -$x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# split each clock's flops into its chains
set chains {}
foreach clock [lsort -unique $scan_chains] {
  set count [llength [lsearch -all $scan_chains $clock]]
  if {![info exists domain($clock)]} {
    stage_failure "no scan flops on clock $clock"
  }
  set ordered [band_order $domain($clock)]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend chains [list $clock [lrange $ordered $first $last]]
  }
  unset domain($clock)
}
if {[array size domain] > 0} {
  stage_failure "scan flops on clocks without a chain: [array names domain]"
}

# stitch: scan_in, SCD to Q along the chain, last Q to scan_out
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s  %s" chain clock length "first / last"]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  if {[first_stage [lindex $flops end] $flop_clocks]} {
    set flops [concat [lrange $flops 0 end-2] [list [lindex $flops end] [lindex $flops end-1]]]
  }
  if {[first_stage [lindex $flops end] $flop_clocks]} {
    stage_failure "chain $index still ends on a synchronizer"
  }

  set scan_in [$block findBTerm ${scan_in_port}\[$index\]]
  set scan_out [$block findBTerm ${scan_out_port}\[$index\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    stage_failure "no scan ports for chain $index"
  }
  set previous [$scan_in getNet]
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $flop]
  }

  # the scan output is tied low until now; a tie or buffer with no other
  # load goes, a driver with other loads only lets go of the port
  set old_net [$scan_out getNet]
  foreach iterm [$old_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set other_loads 0
    foreach other [$driver getITerms] {
      if {$other ne $iterm && [$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr other_loads
      }
    }
    if {$other_loads == 0} {
      odb::dbInst_destroy $driver
    } else {
      $iterm disconnect
    }
  }
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }

  puts $report [format "%-6d %-6s %7d  %s / %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]

# every endpoint timed once the chains are whole
set open_endpoints [llength [layout_unconstrained_endpoints]]
if {$open_endpoints > 0} {
  stage_failure "$open_endpoints unconstrained endpoints after stitching"
}

save_stage 6_scan_stitch
