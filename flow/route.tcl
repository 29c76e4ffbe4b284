source [file join [file dirname [info script]] settings.tcl]

read_corner_views
read_db $results/8_cts.odb
set ::clock_tree_built 1
read_timing_setup
set_extraction_rules_file $extraction_rules_slow
set_thread_count $threads

set block [ord::get_db_block]
set report_dir $results/reports
file mkdir $report_dir

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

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
# Global routes put some clock leaves 1.5 ns behind the tree's estimate, so the
# tree is evened out on them before the data paths are repaired.
global_route -start_incremental
repair_clock_tree -max_skew $cts_max_skew
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

# Hold buffers and the new routes cost setup again, so setup gets a second
# round on the updated routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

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
  -droute_time_limit $route_time_limit \
  -verbose 1

# fill
filler_placement $filler_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  stage_failure "placement not legal after fill: $message"
}

check_antennas -report_file $report_dir/route_antennas.rpt
check_wiring
save_stage final

# timing on extracted wires, each corner with its own rules
foreach corner $corners {
  extract_parasitics -ext_model_file [set extraction_rules_$corner] -for_timing
  puts "route, corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/route_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/route_hold_$corner.rpt
  report_clock_skew -scenes $corner -digits 3
  report_clock_latency -scenes $corner -digits 3
}
