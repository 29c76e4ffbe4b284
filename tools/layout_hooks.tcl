# the layout stages call these for steps that have no command of OpenROAD's own

proc layout_use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc layout_trial_begin {} {
  begin_trial
}

proc layout_trial_end {keep} {
  end_trial [expr {$keep ? "-keep" : "-undo"}]
}

proc layout_balance_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# rounds that lose are taken back by the command itself
proc layout_repair_routed {setup_margin hold_margin rules route_args} {
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args $route_args
}

proc layout_check_wiring {} {
  check_wiring
}

# bounds of the tree builder, given as options of clock_tree_synthesis
proc layout_clock_tree_limits {max_skew max_slew max_sink_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew -max_sink_slew $max_sink_slew]
}

# time bound of the detailed router, given as options of detailed_route
proc layout_route_limits {time_limit} {
  return [list -droute_time_limit $time_limit]
}

proc layout_extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# reads a constraints file and gives the number of its commands that match nothing
proc layout_read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  return [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing)} $messages]
}

# the endpoints that no constraint times, as pin names
proc layout_unconstrained_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  set pins {}
  foreach line [split $messages \n] {
    set pin [string trim $line]
    if {[regexp {^\S+/\S+$} $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# the kind of a cell that the layout steps added, from the prefix that they
# give its name: clock, design, setup, hold or antenna; empty for any other
proc layout_inserted_kind {name} {
  foreach {pattern kind} {
    clkbuf_* clock clkload* clock
    load_slew* design max_cap* design wire* design split* design
    rebuffer* setup remap* setup gate_clone* setup
    hold* hold
    ANTENNA* antenna antbuf* antenna antload* antenna
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return ""
}

# runs a detailed route; where it stops on pins that it can't reach, gives
# those instances' names in place of the error
proc layout_route_or_unreached {route_command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $route_command} result options]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set names {}
  foreach {match name} [regexp -all -inline {No access point for ([^/\s]+)/} $messages] {
    lappend names $name
  }
  if {[llength $names] == 0} {
    return -options $options $result
  }
  return [lsort -unique $names]
}

# the violations in a detailed router's report, each as {type nets x0 y0 x1 y1
# layer} with the box in microns
proc layout_route_violations {report} {
  set violations {}
  set channel [open $report]
  set type ""
  set nets {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets [lmap source $sources {regsub {^net:} $source ""}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                 -> x0 y0 x1 y1 layer]} {
      lappend violations [list $type $nets $x0 $y0 $x1 $y1 $layer]
    } elseif {[string trim $line] ne ""} {
      close $channel
      error "unread line in $report: $line"
    }
  }
  close $channel
  return $violations
}
