source [file join [file dirname [info script]] settings.tcl]

read_corner_views
read_db $results/8_cts.odb
set ::clock_tree_built 1
read_timing_setup
set_thread_count $threads

set block [ord::get_db_block]
set report_dir $results/reports
file mkdir $report_dir

set_npc_padding

proc report_corners {stage} {
  foreach corner $::corners {
    puts "$stage, corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
      > $::report_dir/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
      > $::report_dir/${stage}_hold_$corner.rpt
  }
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# global route
# Met1 is mostly taken inside the cells and met2 by their pins, so the lower
# layers lose most capacity; met5 holds only the straps.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners global_route
report_clock_latency -digits 3

# repair on global routes
# Each round is kept only if it brings setup and hold nearer their margins.
# An incremental route can send repaired nets round a crowded channel crossing
# and lose more than the repair gained: one register read path went from
# +0.07 ns to -0.64 ns over a 0.56 pF detour.

# misses against the margins, then setup slack on a tie
proc timing_state {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set misses [expr {min(0.0, $setup - $::setup_margin) + min(0.0, $hold - $::hold_margin)}]
  return [list $misses $setup]
}

proc repair_round {name steps} {
  lassign [timing_state] misses_before setup_before
  layout_trial_begin
  global_route -start_incremental
  uplevel #0 $steps
  detailed_placement
  global_route -end_incremental -congestion_report_file $::report_dir/route_congestion_repair.rpt
  estimate_parasitics -global_routing
  lassign [timing_state] misses setup
  set gained [expr {$misses > $misses_before + 0.001
                    || ($misses > $misses_before - 0.001 && $setup > $setup_before + 0.001)}]
  layout_trial_end $gained
  puts [format "repair round %s %s: misses %.3f ns and setup %.3f ns, before %.3f ns and %.3f ns" \
    $name [expr {$gained ? "kept" : "undone"}] $misses $setup $misses_before $setup_before]
}

# Global routes put some clock leaves behind the tree's estimate, so the tree
# is evened out on them before the data paths are repaired.
repair_round tree_and_paths {
  layout_balance_clock_tree $cts_max_skew
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

# hold buffers and new routes cost setup again
repair_round setup {
  repair_timing -setup -setup_margin $setup_margin
}

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_ratio_margin
if {[catch {check_placement -verbose} message]} {
  stage_failure "placement not legal: $message"
}

estimate_parasitics -global_routing
report_design_area
report_corners global_route_repaired
save_stage 9_global_route

# detailed routing pays only on a route that nearly meets setup
set worst [sta::worst_slack_cmd max]
if {$worst * 1e9 < $route_setup_wns_limit} {
  stage_failure [format "setup WNS %.3f ns on global routes, under %.3f ns" [expr {$worst * 1e9}] $route_setup_wns_limit]
}

# detailed route
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer met1 \
  -top_routing_layer met4 \
  {*}[layout_route_limits $route_time_limit] \
  -verbose 1

# repair on extracted wires
layout_repair_routed $setup_margin $hold_margin $extraction_rules_slow \
  [list -bottom_routing_layer met1 -top_routing_layer met4 {*}[layout_route_limits $route_time_limit]]

# antennas on the detailed routes
# Timing repair reroutes nets after the global-route repair, so the rules are
# checked again here and each round is routed again.
set antenna_nets [check_antennas]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_ratio_margin
  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer met1 \
    -top_routing_layer met4 \
    {*}[layout_route_limits $route_time_limit] \
    -verbose 1
  set antenna_nets [check_antennas]
  puts "antenna round $round: $antenna_nets nets over the rules"
}

# fill
filler_placement $filler_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  stage_failure "placement not legal after fill: $message"
}

check_antennas -report_file $report_dir/route_antennas.rpt
layout_check_wiring
save_stage final

# timing on extracted wires, each corner with its own rules
foreach corner $corners {
  layout_extract_for_timing [set extraction_rules_$corner]
  puts "route, corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/route_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/route_hold_$corner.rpt
  report_clock_skew -scenes $corner -digits 3
  report_clock_latency -scenes $corner -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner
  # the totals cover every scene, so each corner gives the check it decides
  set check [dict get {slow -max fast -min} $corner]
  report_worst_slack $check -digits 3
  report_tns $check -digits 3
}
