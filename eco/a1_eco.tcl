source [file join [file dirname [info script]] .. flow settings.tcl]

set start [setting_from_env ECO_START $flow_root/build/pnr/final.odb]
set start_spare_map [setting_from_env ECO_START_SPARE_MAP $flow_root/build/a1/pnr/reports/start_spare_map.csv]
set results [setting_from_env ECO_RESULTS $flow_root/build/a1/pnr]
set threads [setting_from_env ECO_THREADS 2]
set report_dir $results/reports
file mkdir $report_dir

# limits of a change
set change_gate_limit [setting_from_env ECO_GATE_LIMIT 30]
set change_flop_limit 1

read_corner_views
read_db $start
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

# the start as DEF, for sign-off and the checks that compare the two
write_def $results/start.def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_prefix sky130_fd_sc_hd__

proc eco_failure {message} {
  puts "ECO-FAIL: $message"
  exit 1
}

# nets by the names that synthesis keeps
# A flat name holds escaped brackets in the database, and a port's net does not.
proc find_net {name} {
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  eco_failure "no net $name"
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a port drives a net from its pin
proc driver_place {net} {
  set iterm [driver_iterm $net]
  if {$iterm ne "NULL"} {
    return [inst_centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  eco_failure "net [plain_name $net] has no driver"
}

proc inst_point {inst} {
  return [list {*}[inst_centre $inst] 1]
}

# start state, for the checks after routing
set start_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
set start_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set start_wires $net [$wire getLength]
  }
}

# free spares
# The map of the start database lists the spares, and the database tells which
# are free: a free gate has every input on its cluster's tie and no load, a
# free flop has D and RESET_B on the tie.
proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_iterm $net]
  return [expr {$driver ne "NULL" && [[$driver getInst] getMaster] eq [$::db findMaster $::cell_prefix$::spare_tie]}]
}

proc spare_is_free {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return [expr {[on_tie [$inst findITerm D]] && [on_tie [$inst findITerm RESET_B]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    } elseif {![on_tie $iterm]} {
      return 0
    }
  }
  return 1
}

if {![file exists $start_spare_map]} {
  eco_failure "no spare map $start_spare_map"
}
set map_file [open $start_spare_map]
gets $map_file header
if {$header ne "instance,master,kind,x_um,y_um,dont_touch,state"} {
  eco_failure "unexpected spare map header: $header"
}
# spares whose pins the router could not reach in an earlier pass
set unreached_file [setting_from_env ECO_UNREACHED_SPARES ""]
set unreached {}
if {$unreached_file ne "" && [file exists $unreached_file]} {
  set unreached_channel [open $unreached_file]
  set unreached [split [string trim [read $unreached_channel]] \n]
  close $unreached_channel
}

set spares {}
set map_rows {}
while {[gets $map_file line] >= 0} {
  lassign [split $line ,] name master kind x y dont_touch
  lappend map_rows [list $name $master $kind $dont_touch]
  if {$kind eq "tie"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    eco_failure "spare $name of the map is not in the database as $master"
  }
  set state [expr {[spare_is_free $inst] ? "free" : "used"}]
  if {$state eq "free" && $name in $unreached} {
    set state unreached
  }
  dict set spares $name [list [string range $master [string length $cell_prefix] end] $state ""]
}
close $map_file
puts [format "eco: %d spares in the map, %d free, %d left out as unreached" [dict size $spares] \
  [llength [lsearch -all -index 1 [dict values $spares] free]] \
  [llength [lsearch -all -index 1 [dict values $spares] unreached]]]

# free spare of a kind with the least weighted distance to its points
proc take_spare {kind points change} {
  set best ""
  set best_distance 0
  dict for {name entry} $::spares {
    lassign $entry spare_kind state
    if {$spare_kind ne $kind || $state ne "free"} {
      continue
    }
    lassign [inst_centre [$::block findInst $name]] spare_x spare_y
    set distance 0
    foreach point $points {
      lassign $point x y weight
      set distance [expr {$distance + $weight * (abs($spare_x - $x) + abs($spare_y - $y))}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_failure "no free $kind spare left for $change"
  }
  dict set ::spares $best [list $kind taken $change]
  return [$::block findInst $best]
}

proc nearest_free {kind place} {
  set best ""
  dict for {name entry} $::spares {
    lassign $entry spare_kind state
    if {$spare_kind eq $kind && $state eq "free"} {
      set distance [distance $place [inst_centre [$::block findInst $name]]]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    eco_failure "no free $kind spare left"
  }
  return [inst_centre [$::block findInst $best]]
}

# rewiring
set touched_nets {}
set released_nets {}
set moved_pins {}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_failure "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  touch $old
  touch $net
  foreach each [list $old $net] {
    if {$each ne "NULL" && [$each isDoNotTouch]} {
      $each setDoNotTouch 0
      lappend ::released_nets $each
    }
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  if {![string match $::spare_prefix* [$inst getName]]} {
    lappend ::moved_pins [list [$inst getName]/$pin [plain_name $old] [$net getName]]
  }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    eco_failure "net $name is in the start database"
  }
  return [odb::dbNet_create $::block $name]
}

proc use_spare {inst connections} {
  foreach {pin net} $connections {
    wire_pin $inst $pin $net
  }
}

# routes are updated for every edit from here on
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# relays
# A long connection is driven by a chain of spare inverters, the first the
# nearest to the driver so that the driver's own net stays short. An inv_2 at ss keeps the
# 0.5 ns slew limit over about 260 um of routed wire, and the router detours by
# up to half again in the column channels, so each inverter drives at most
# relay_reach by distance. Hops that would cross a macro are not taken, and
# relays end at the cluster of the logic. Where a net missed the slew limit in
# an earlier pass of this stage, hops across its box are held shorter
# (ECO_REACH_CAPS, a box and a length in um a line).
set tap_reach [expr {round(100 * $dbu)}]
set relay_reach [expr {round([setting_from_env ECO_RELAY_REACH 190] * $dbu)}]
set reach_caps {}
set caps_file [setting_from_env ECO_REACH_CAPS ""]
if {$caps_file ne "" && [file exists $caps_file]} {
  set caps_channel [open $caps_file]
  while {[gets $caps_channel line] >= 0} {
    set box {}
    foreach value $line {
      lappend box [expr {round($value * $dbu)}]
    }
    lappend reach_caps $box
  }
  close $caps_channel
}

# a hop within 5 um of a box crosses it
proc hop_limit {from to reach} {
  set margin [expr {5 * $::dbu}]
  lassign [lsort -integer [list [lindex $from 0] [lindex $to 0]]] left right
  lassign [lsort -integer [list [lindex $from 1] [lindex $to 1]]] bottom top
  foreach cap $::reach_caps {
    lassign $cap x0 y0 x1 y1 length
    if {$left <= $x1 + $margin && $right >= $x0 - $margin && $bottom <= $y1 + $margin && $top >= $y0 - $margin} {
      set reach [expr {min($reach, $length)}]
    }
  }
  return $reach
}

set relay_margin [expr {round(600 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc segment_clear {x0 y0 x1 y1} {
  lassign [lsort -integer [list $x0 $x1]] left right
  lassign [lsort -integer [list $y0 $y1]] bottom top
  foreach box $::macro_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$left < $box_x1 && $right > $box_x0 && $bottom < $box_y1 && $top > $box_y0} {
      return 0
    }
  }
  return 1
}

# either L-shaped path between two places misses every macro
proc reaches {from to limit} {
  if {[distance $from $to] > $limit} {
    return 0
  }
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {([segment_clear $x0 $y0 $x1 $y0] && [segment_clear $x1 $y0 $x1 $y1])
                || ([segment_clear $x0 $y0 $x0 $y1] && [segment_clear $x0 $y1 $x1 $y1])}]
}

# fewest free inverters, then the shortest way, from a driver to a place
proc relay_path {from to first_reach} {
  set x0 [expr {min([lindex $from 0], [lindex $to 0]) - $::relay_margin}]
  set x1 [expr {max([lindex $from 0], [lindex $to 0]) + $::relay_margin}]
  set y0 [expr {min([lindex $from 1], [lindex $to 1]) - $::relay_margin}]
  set y1 [expr {max([lindex $from 1], [lindex $to 1]) + $::relay_margin}]
  set names {}
  set places {}
  dict for {name entry} $::spares {
    lassign $entry kind state
    if {$kind ne "inv_2" || $state ne "free"} {
      continue
    }
    set place [inst_centre [$::block findInst $name]]
    lassign $place x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend names $name
      lappend places $place
    }
  }
  set hop [expr {wide(1) << 40}]
  set costs {}
  set previous {}
  for {set index 0} {$index < [llength $names]} {incr index} {
    if {[reaches $from [lindex $places $index] [hop_limit $from [lindex $places $index] $first_reach]]} {
      dict set costs $index [expr {$hop + [distance $from [lindex $places $index]]}]
      dict set previous $index -1
    }
  }
  set done {}
  while {[dict size $costs] > 0} {
    set best ""
    dict for {index cost} $costs {
      if {$best eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    dict unset costs $best
    dict set done $best 1
    set place [lindex $places $best]
    if {[reaches $place $to [hop_limit $place $to $::relay_reach]]} {
      set path {}
      for {set index $best} {$index >= 0} {set index [dict get $previous $index]} {
        set path [linsert $path 0 [lindex $names $index]]
      }
      return $path
    }
    for {set index 0} {$index < [llength $names]} {incr index} {
      if {[dict exists $done $index]
          || ![reaches $place [lindex $places $index] [hop_limit $place [lindex $places $index] $::relay_reach]]} {
        continue
      }
      set cost [expr {$best_cost + $hop + [distance $place [lindex $places $index]]}]
      if {![dict exists $costs $index] || $cost < [dict get $costs $index]} {
        dict set costs $index $cost
        dict set previous $index $best
      }
    }
  }
  error "no chain of free inverters from [format {(%.0f %.0f)} {*}[to_um $from]] to [format {(%.0f %.0f)} {*}[to_um $to]]"
}

proc to_um {place} {
  return [list [expr {[lindex $place 0] / double($::dbu)}] [expr {[lindex $place 1] / double($::dbu)}]]
}

# A logic cell that drives a kept net is often small, and repair may have put
# a buffer or inverter of four drives or more on the net. Below that drive the
# signal is taken after the strong copy nearest the place, so that the new load
# doesn't slow the cell's own net. Returns the net and whether it carries the
# signal inverted.
proc drive_of {inst} {
  if {[regexp {_([0-9]+)$} [[$inst getMaster] getName] -> drive]} {
    return $drive
  }
  return 0
}

proc buffered_copy {net place} {
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || [string match $::spare_prefix* [[$driver getInst] getName]]
      || [drive_of [$driver getInst]] >= 4} {
    return [list $net 0]
  }
  set best [list $net 0]
  set best_distance ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {__(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind] || [drive_of $inst] < 4
        || [$inst isDoNotTouch]} {
      continue
    }
    set copy [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
    if {$copy eq "NULL"} {
      continue
    }
    set copy_distance [distance [inst_centre $inst] $place]
    if {$best_distance eq "" || $copy_distance < $best_distance} {
      set best [list $copy [expr {$kind eq "inv"}]]
      set best_distance $copy_distance
    }
  }
  return $best
}

# The signal of a net near a place, inverted if asked (1), or not (0), or as
# it comes (any); returns the net and whether it is inverted.
set relay_count 0
proc relay {net place change polarity {copy 1}} {
  if {$copy} {
    lassign [buffered_copy $net $place] net inverted
  } else {
    set inverted 0
  }
  set from [driver_place $net]
  set driver [driver_iterm $net]
  if {$driver ne "NULL" && [string match $::spare_prefix* [[$driver getInst] getName]]} {
    set first_reach $::relay_reach
  } else {
    set first_reach [expr {[distance $from [nearest_free inv_2 $from]] + 1}]
  }
  if {[reaches $from $place [hop_limit $from $place $::tap_reach]]} {
    set path {}
  } elseif {[catch {relay_path $from $place $first_reach} path]} {
    if {![reaches $from $place [hop_limit $from $place $::relay_reach]]} {
      eco_failure $path
    }
    set path {}
  }
  foreach name $path {
    dict set ::spares $name [list inv_2 taken $change]
  }
  if {$polarity ne "any" && ($inverted + [llength $path]) % 2 != $polarity} {
    set last [expr {[llength $path] ? [inst_centre [$::block findInst [lindex $path end]]] : $from}]
    lappend path [[take_spare inv_2 [list [list {*}$last 1] [list {*}$place 1]] $change] getName]
  }
  set signal $net
  foreach name $path {
    set output [new_net a1_${change}_relay_[incr ::relay_count]]
    use_spare [$::block findInst $name] [list A $signal Y $output]
    set signal $output
  }
  return [list $signal [expr {($inverted + [llength $path]) % 2}]]
}

proc site_point {place} {
  return [list {*}$place 1]
}

# the high output of the tie that holds a spare's inputs
proc tie_high {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [on_tie $iterm]} {
      set high [[[driver_iterm [$iterm getNet]] getInst] findITerm HI]
      set net [$high getNet]
      if {$net eq "NULL"} {
        eco_failure "the tie of [$inst getName] has no high net"
      }
      return $net
    }
  }
  eco_failure "[$inst getName] has no input on its tie"
}

# a | b in one spare gate beside a place, whatever the polarity of the two nets
# Each operand is a net and whether it carries the operand inverted. Two
# inverted operands meet in a NAND2, and any other pair in a MUX2 whose
# select takes one operand and whose other input is tied high.
proc join_or {a b place change name} {
  lassign $a a_net a_inverted
  lassign $b b_net b_inverted
  set result [new_net $name]
  if {$a_inverted && $b_inverted} {
    set gate [take_spare nand2_2 [list [site_point $place]] $change]
    use_spare $gate [list A $a_net B $b_net Y $result]
    return $result
  }
  if {$b_inverted} {
    lassign [list $a_net $a_inverted $b_net $b_inverted] b_net b_inverted a_net a_inverted
  }
  set gate [take_spare mux2_2 [list [site_point $place]] $change]
  set high [tie_high $gate]
  if {$a_inverted} {
    use_spare $gate [list S $a_net A0 $high A1 $b_net X $result]
  } else {
    use_spare $gate [list S $a_net A0 $b_net A1 $high X $result]
  }
  return $result
}

# pilot-loss hold
# The register behind each freeze_gs_net bit loads freeze_gs | rx_alarm. Its
# present D net (freeze_gs, through a hold buffer on some bits) and the alarm
# meet beside it in one gate.
set hold_bits {}
foreach net [$block getNets] {
  if {[regexp {^u_rx_carrier\.freeze_gs_net\[([0-9]+)\]$} [plain_name $net] -> bit]} {
    lappend hold_bits $bit
  }
}
set hold_bits [lsort -integer $hold_bits]
if {[llength $hold_bits] == 0} {
  eco_failure "no freeze_gs_net bits"
}
foreach bit $hold_bits {
  set freeze_net [find_net "u_rx_carrier.freeze_gs_net\[$bit\]"]
  set alarm_net [find_net "u_rx_carrier.rx_alarm\[$bit\]"]
  set register [[driver_iterm $freeze_net] getInst]
  if {![[$register getMaster] isSequential]} {
    eco_failure "freeze_gs_net\[$bit\] is not driven by a register"
  }
  set setting_net [[$register findITerm D] getNet]
  set site [nearest_free mux2_2 [inst_centre $register]]

  set alarm [relay $alarm_net $site hold any]
  set setting [relay $setting_net $site hold any]
  wire_pin $register D [join_or $alarm $setting $site hold a1_hold_$bit]
}

# transmit clip flag
# next = (tx_clip & ~(sticky_we & wdata31)) | dac_sat0 | dac_sat1 and
# rdata_next[31] |= tx_clip & sticky_rd_sel. The two saturations meet beside
# the nearer of them, and the rest meets beside the spare flop.
set sat_nets [list [find_net u_tx_synthesis.dac_sat0] [find_net u_tx_synthesis.dac_sat1]]
set strobe_net [find_net u_reg_file.sticky_we]
set clear_bit_net [find_net {u_reg_bridge.hold_wdata[31]}]
set select_net [find_net u_reg_file.sticky_rd_sel]
set read_net [find_net {u_reg_file.rdata_next[31]}]

set read_loads {}
set read_places {}
foreach iterm [$read_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend read_loads $iterm
    lappend read_places [inst_centre [$iterm getInst]]
  }
}
if {[llength $read_loads] == 0} {
  eco_failure "rdata_next\[31\] has no load"
}
set read_site [nearest_free mux2_2 [lindex $read_places 0]]

# The converter reset is taken from any net of its buffer tree, which the
# sticky registers' resets lead back to.
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}
set sticky ""
foreach inst [$block getInsts] {
  if {[string match u_reg_file.sticky* [plain_name $inst]] && [$inst findITerm RESET_B] ne "NULL"} {
    set sticky $inst
    break
  }
}
if {$sticky eq ""} {
  eco_failure "no sticky register with a reset"
}
set reset_root [[$sticky findITerm RESET_B] getNet]
while {[set driver [driver_iterm $reset_root]] ne "NULL" && [is_buffer [$driver getInst]]} {
  set reset_root [[[$driver getInst] findITerm A] getNet]
}
set reset_nets [list $reset_root]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend reset_nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
}

# The write strobe on the way from the bridge, as the net of its inverter
# chain nearest a place, with whether that net carries it inverted, or empty
# where sticky_we is no AND2 of a strobe whose first gate reads the bridge's
# acknowledge.
proc is_repeater {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc write_strobe {strobe_net place} {
  set driver [driver_iterm $strobe_net]
  if {$driver eq "NULL" || ![regexp {__and2_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  foreach input {A B} {
    set chain {}
    set net [[[$driver getInst] findITerm $input] getNet]
    set inverted 0
    while {1} {
      lappend chain [list $net $inverted]
      set source [driver_iterm $net]
      if {$source eq "NULL" || ![is_repeater [$source getInst]]} {
        break
      }
      if {[regexp {inv_} [[[$source getInst] getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[[$source getInst] findITerm A] getNet]
    }
    if {$source eq "NULL"} {
      continue
    }
    set from_bridge 0
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [plain_name [$iterm getNet]] eq "u_reg_bridge.acknowledge"} {
        set from_bridge 1
      }
    }
    if {!$from_bridge} {
      continue
    }
    set best ""
    foreach link $chain {
      set length [distance [driver_place [lindex $link 0]] $place]
      if {$best eq "" || $length < $best_length} {
        set best $link
        set best_length $length
      }
    }
    return $best
  }
  return ""
}

# the spare flop with the fewest relays by estimate, then the least wire
proc relay_estimate {from to} {
  set length [distance $from $to]
  if {$length <= $::tap_reach} {
    return 0
  }
  return [expr {1 + int(ceil(($length - $::tap_reach) / double($::relay_reach)))}]
}

set sat_places [list [driver_place [lindex $sat_nets 0]] [driver_place [lindex $sat_nets 1]]]
set flop ""
dict for {name entry} $spares {
  lassign $entry kind state
  if {$kind ne $spare_flop || $state ne "free"} {
    continue
  }
  set place [inst_centre [$block findInst $name]]
  set near_sat [expr {[distance [lindex $sat_places 0] $place] > [distance [lindex $sat_places 1] $place]}]
  set strobe [write_strobe $strobe_net $place]
  set strobe_place [driver_place [expr {$strobe eq "" ? $strobe_net : [lindex $strobe 0]}]]
  set relays [expr {[relay_estimate $strobe_place $place] + [relay_estimate [driver_place $clear_bit_net] $place] \
    + [relay_estimate [driver_place $select_net] $place] + [relay_estimate [lindex $sat_places $near_sat] $place] \
    + [relay_estimate $place $read_site]}]
  set reset_relays ""
  foreach net $reset_nets {
    set count [relay_estimate [driver_place $net] $place]
    if {$reset_relays eq "" || $count < $reset_relays} {
      set reset_relays $count
    }
  }
  set cost [list [expr {$relays + $reset_relays}] [expr {[distance [lindex $sat_places $near_sat] $place] \
    + [distance $strobe_place $place] + [distance $read_site $place]}]]
  if {$flop eq "" || [lindex $cost 0] < [lindex $flop_cost 0] \
      || ([lindex $cost 0] == [lindex $flop_cost 0] && [lindex $cost 1] < [lindex $flop_cost 1])} {
    set flop $name
    set flop_cost $cost
  }
}
if {$flop eq ""} {
  eco_failure "no free spare flop"
}
dict set spares $flop [list $spare_flop taken clip]
set flop [$block findInst $flop]
set site [inst_centre $flop]

# The flop's output takes the name of the A1 register, by which the
# equivalence checks pair the two. It still feeds the next flop of its chain.
set clip_register u_reg_file.tx_clip
if {[$block findNet $clip_register] ne "NULL"} {
  eco_failure "net $clip_register is in the start database"
}
set clip_net [[$flop findITerm Q] getNet]
if {$clip_net eq "NULL"} {
  set clip_net [new_net $clip_register]
} else {
  $clip_net rename $clip_register
}

# reset from the nearest net of the tree
set reset_net ""
foreach net $reset_nets {
  if {$reset_net eq "" || [distance [driver_place $net] $site] < [distance [driver_place $reset_net] $site]} {
    set reset_net $net
  }
}
lassign [relay $reset_net $site clip 0] reset

# either saturation, beside the nearer one
set near_sat [expr {[distance [lindex $sat_places 0] $site] > [distance [lindex $sat_places 1] $site]}]
set sat_site [nearest_free mux2_2 [lindex $sat_places $near_sat]]
set far_sat [relay [lindex $sat_nets [expr {1 - $near_sat}]] $sat_site clip any]
set near_sat_net [relay [lindex $sat_nets $near_sat] $sat_site clip any]
set saturated [join_or $far_sat $near_sat_net $sat_site clip a1_clip_saturated]
set saturated [relay $saturated $site clip any]

# next state
# sticky_we is the AND of the register write strobe and the STICKY decode, and
# the strobe passes the bridge on its way to the register file. The clear
# takes the strobe there with sticky_rd_sel, the same decode, so that only the
# decode comes from the register file:
# clear_n = ~(write & sticky_rd_sel & wdata31), keep_n = ~(tx_clip & clear_n),
# next = keep | saturated.
lassign [relay $select_net $site clip any] select select_inverted
lassign [relay $clear_bit_net $site clip any] clear_bit clear_bit_inverted
set strobe [write_strobe $strobe_net $site]
if {$strobe ne ""} {
  lassign $strobe strobe_source strobe_base
  lassign [relay $strobe_source $site clip any] strobe_net strobe_inverted
  set strobe_inverted [expr {$strobe_inverted ^ $strobe_base}]
  set clear_half [join_or [list $strobe_net [expr {!$strobe_inverted}]] \
    [list $clear_bit [expr {!$clear_bit_inverted}]] $site clip a1_clip_write_n]
  set clear_n [join_or [list $clear_half 0] [list $select [expr {!$select_inverted}]] $site clip a1_clip_clear_n]
} else {
  lassign [relay $strobe_net $site clip any] strobe strobe_inverted
  set clear_n [join_or [list $strobe [expr {!$strobe_inverted}]] [list $clear_bit [expr {!$clear_bit_inverted}]] \
    $site clip a1_clip_clear_n]
}
set keep_n [new_net a1_clip_keep_n]
set gate [take_spare nand2_2 [list [site_point $site]] clip]
use_spare $gate [list A $clip_net B $clear_n Y $keep_n]
set clip_next [join_or [list $keep_n 1] $saturated $site clip a1_clip_next]
use_spare $flop [list D $clip_next RESET_B $reset]

# read data
# read_n = ~tx_clip | ~sticky_rd_sel, and the A1 bit is the A0 bit | ~read_n.
set read_n [join_or [list $clip_net 1] [list $select [expr {!$select_inverted}]] $site clip a1_clip_read_n]
lassign [relay $read_n $read_site clip any] read_far read_relayed

# The kept name moves to the net that carries the A1 bit, so that it means in
# the layout what it means in the A1 netlist, and the A0 bit is renamed.
set read_name [$read_net getName]
$read_net rename a1_clip_rdata_31_a0
# The A0 bit is taken from its own net, since its loads, buffers and inverters
# of repair among them, move to the A1 bit.
set read_old [relay $read_net $read_site clip any 0]
set read_bit [join_or [list $read_far [expr {!$read_relayed}]] $read_old $read_site clip $read_name]
foreach iterm $read_loads {
  wire_pin [$iterm getInst] [[$iterm getMTerm] getName] $read_bit
}

# spares per change
set change_counts {}
dict for {name entry} $spares {
  lassign $entry kind state change
  if {$state eq "taken"} {
    dict incr change_counts $change,[expr {$kind eq $spare_flop ? "flops" : "gates"}]
  }
}
if {[info exists ::env(ECO_PLAN_ONLY)]} {
  dict for {name entry} $spares {
    lassign $entry kind state change
    if {$state eq "taken"} {
      puts [format "plan: %-6s %-18s %-8s (%.0f %.0f)" $change $name $kind {*}[to_um [inst_centre [$block findInst $name]]]]
    }
  }
}
foreach change {hold clip} {
  set gates [expr {[dict exists $change_counts $change,gates] ? [dict get $change_counts $change,gates] : 0}]
  set flops [expr {[dict exists $change_counts $change,flops] ? [dict get $change_counts $change,flops] : 0}]
  puts "eco: change $change takes $gates spare gates and $flops spare flops"
  if {$gates > $change_gate_limit || $flops > $change_flop_limit} {
    eco_failure "change $change takes more than $change_gate_limit gates or $change_flop_limit flop"
  }
}
if {[info exists ::env(ECO_PLAN_ONLY)]} {
  exit 0
}

# routing of the touched nets
# Their old wires go, so that a wire to a pin that left the net leaves no
# short. The router moves routed neighbours to make way, and dont_touch does
# not stop it, so every other wire is held as FIXED while the change routes
# and set back to its own type afterwards.
puts "eco: [llength $touched_nets] nets touched"
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $touched_nets} {
    continue
  }
  lappend held_nets [list $net [$net getWireType]]
  $net setWireType FIXED
}
puts "eco: [llength $held_nets] routed nets held"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# A spare's pin can lie under the held wires of other nets. Such a spare is
# left out, and the next pass chooses again without it.
set blocked [layout_route_or_unreached {
  detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer met1 \
    -top_routing_layer met4 \
    -bridge_antennas \
    -no_timing \
    -verbose 1
}]
if {[llength $blocked] > 0} {
  foreach name $blocked {
    if {![dict exists $spares $name]} {
      eco_failure "the router reaches no pin of $name, which is no spare"
    }
  }
  if {$unreached_file eq ""} {
    eco_failure "the router reaches no pin of $blocked, and no file keeps them for a next pass"
  }
  set unreached_channel [open $unreached_file w]
  puts $unreached_channel [join [lsort -unique [concat $unreached $blocked]] \n]
  close $unreached_channel
  puts "eco: spares whose pins the router can't reach, left out of the next pass: $blocked"
  exit 3
}

# The router leaves antenna violations on nets to dont_touch spares, so they
# are bridged to the layer above beside the gate, which adds no cell.
if {[check_antennas -report_file $report_dir/eco_antennas_first.rpt] > 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
  detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer met1 \
    -top_routing_layer met4 \
    -no_timing \
    -verbose 1
}

# A violation that the router leaves between the changed nets, such as a short
# of two relays in a crowded crossing, sends the spares beside it out of the
# next pass.
set violations [layout_route_violations $report_dir/eco_drc.rpt]
if {[llength $violations] > 0} {
  set near {}
  foreach violation $violations {
    lassign $violation type nets x0 y0 x1 y1 layer
    puts "eco: router violation $type of [join $nets {, }] at ($x0, $y0) on $layer"
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [inst_centre $inst] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        if {[dict exists $spares [$inst getName]] && $x > $x0 - 20 && $x < $x1 + 20 && $y > $y0 - 20 && $y < $y1 + 20} {
          lappend near [$inst getName]
        }
      }
    }
  }
  if {[llength $near] == 0 || $unreached_file eq ""} {
    eco_failure "[llength $violations] router violations, with no spare of the change beside them"
  }
  set unreached_channel [open $unreached_file w]
  puts $unreached_channel [join [lsort -unique [concat $unreached $near]] \n]
  close $unreached_channel
  puts "eco: spares beside router violations, left out of the next pass: [lsort -unique $near]"
  exit 3
}

foreach held $held_nets {
  lassign $held net type
  $net setWireType $type
}

foreach net $released_nets {
  $net setDoNotTouch 1
}

# cells and other wires as at the start
set cell_changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set state [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    lappend cell_changes "added $name"
  } elseif {[dict get $start_cells $name] ne $state} {
    lappend cell_changes "changed $name: [dict get $start_cells $name] to $state"
  }
  dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
  lappend cell_changes "removed $name"
}
set rerouted {}
foreach net [$block getNets] {
  if {$net in $touched_nets} {
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? "" : [$wire getLength]}]
  set before [expr {[dict exists $start_wires $net] ? [dict get $start_wires $net] : ""}]
  if {$length ne $before} {
    lappend rerouted [$net getName]
  }
}

set wiring_faults [layout_check_wiring]
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]

# results
file mkdir $results
write_db $results/final.odb
write_def $results/final.def

# spare map of A1
set map_file [open $report_dir/spare_map.csv w]
puts $map_file "instance,master,kind,x_um,y_um,dont_touch,state,change"
foreach row $map_rows {
  lassign $row name master kind dont_touch
  set state tie
  set change ""
  if {$kind ne "tie"} {
    lassign [dict get $spares $name] - state change
    set state [expr {$state in {free unreached} ? "free" : "used"}]
  }
  lassign [inst_centre [$block findInst $name]] x y
  puts $map_file [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s" $name $master $kind [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $dont_touch $state $change]
}
close $map_file

# report of the spares per change
proc net_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::dbu)}]
}

set report [open $report_dir/eco_spares.rpt w]
puts $report "start $start"
foreach change {hold clip} {
  puts $report "\nchange $change"
  puts $report [format "%-20s %-8s %10s %10s  %s" instance kind x_um y_um "pins: net (wire um)"]
  dict for {name entry} $spares {
    lassign $entry kind state spare_change
    if {$spare_change ne $change} {
      continue
    }
    set inst [$block findInst $name]
    lassign [inst_centre $inst] x y
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || $net ni $touched_nets} {
        continue
      }
      lappend pins [format "%s: %s (%.1f)" [[$iterm getMTerm] getName] [plain_name $net] [net_length $net]]
    }
    puts $report [format "%-20s %-8s %10.3f %10.3f  %s" $name $kind [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [join $pins ", "]]
  }
}
puts $report "\npins of other cells moved to the new logic"
foreach moved $moved_pins {
  puts $report [format "%-50s from %s to %s" {*}$moved]
}
puts $report "\nnets routed anew, wire in um"
puts $report [format "%-50s %10s %10s" net before after]
set total_before 0.0
set total 0.0
foreach net $touched_nets {
  set before [expr {[dict exists $start_wires $net] ? [dict get $start_wires $net] / double($dbu) : 0.0}]
  set length [net_length $net]
  set total_before [expr {$total_before + $before}]
  set total [expr {$total + $length}]
  puts $report [format "%-50s %10.1f %10.1f" [plain_name $net] $before $length]
}
puts $report [format "%-50s %10.1f %10.1f" total $total_before $total]
puts $report "\nconverter reset for the clip flag: [plain_name $reset_net]"
puts $report "cells added, removed, moved or resized: [llength $cell_changes]"
puts $report "other nets whose wire changed: [llength $rerouted]"
puts $report "wiring faults: $wiring_faults"
puts $report "nets over the antenna rules: $antenna_nets"
close $report

puts "eco: cells changed [llength $cell_changes], other nets rerouted [llength $rerouted], wiring faults $wiring_faults, antenna nets $antenna_nets"
foreach line [lrange $cell_changes 0 9] {
  puts "eco:   $line"
}
foreach name [lrange $rerouted 0 9] {
  puts "eco:   rerouted $name"
}
if {[llength $cell_changes] > 0} {
  eco_failure "[llength $cell_changes] cells added, removed, moved or resized"
}
if {[llength $rerouted] > 0} {
  eco_failure "[llength $rerouted] nets outside the change were rerouted"
}
if {$wiring_faults > 0 || $antenna_nets > 0} {
  eco_failure "$wiring_faults wiring faults, $antenna_nets antenna nets"
}

# slew and load on extracted wires, after the results are written because
# extraction drops the router's patches
set ::clock_tree_built 1
read_timing_setup
# the changed nets are held to the limit of the specification, since the
# flow's margin under it serves the flow's own repair
set_max_transition 0.5 [current_design]
set electrical {}
foreach corner $corners {
  layout_extract_for_timing [set extraction_rules_$corner]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators -scenes $corner -digits 3
  set text [utl::teeStringEnd]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> name pin]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
    if {$net ne "NULL" && $net in $touched_nets} {
      lappend electrical "$corner $line"
    }
  }
}
# The box of each net over the limits, from its driver to its farthest load,
# holds hops across it in the next pass to the share of its length that
# routed_reach of wire would have kept, and to three quarters at most.
set routed_reach [expr {230.0 * $dbu}]
set caps_channel [open $report_dir/eco_reach_caps.txt w]
foreach cap $reach_caps {
  puts $caps_channel [join [lmap value $cap {format %.1f [expr {$value / double($dbu)}]}]]
}
foreach line $electrical {
  regexp {^\S+ (\S+)/(\S+)\s} $line -> name pin
  set net [[[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm $pin] getNet]
  set from [driver_place $net]
  set far $from
  foreach iterm [$net getITerms] {
    set place [inst_centre [$iterm getInst]]
    if {[$iterm isInputSignal] && [distance $from $place] > [distance $from $far]} {
      set far $place
    }
  }
  lassign [lsort -integer [list [lindex $from 0] [lindex $far 0]]] x0 x1
  lassign [lsort -integer [list [lindex $from 1] [lindex $far 1]]] y0 y1
  set span [distance $from $far]
  set routed [expr {max([net_length $net] * $dbu, $span)}]
  puts $caps_channel [join [lmap value [list $x0 $y0 $x1 $y1 [expr {min(0.75, $routed_reach / $routed) * $span}]] \
    {format %.1f [expr {$value / double($dbu)}]}]]
}
close $caps_channel

set report [open $report_dir/eco_spares.rpt a]
puts $report "slew or load over the limits on the changed nets: [llength $electrical]"
foreach line $electrical {
  puts $report "  $line"
}
close $report
puts "eco: [llength $electrical] pins of the changed nets over slew or load limits"
if {[llength $electrical] > 0} {
  puts "ECO-FAIL: [llength $electrical] pins of the changed nets over slew or load limits, first: [lindex $electrical 0]"
  puts "eco: shorter reaches for the next pass in $report_dir/eco_reach_caps.txt"
  exit 3
}
puts "eco: done"
