set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/tools/layout_hooks.tcl

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# design and kit
set top ifmux
set netlist [setting_from_env FLOW_NETLIST $flow_root/build/synth/ifmux.v]
set sdc_file [setting_from_env FLOW_SDC $flow_root/constraints/ifmux_flow.sdc]
set results [setting_from_env FLOW_RESULTS $flow_root/build/pnr]
set threads [setting_from_env FLOW_THREADS 8]

set pdk $::env(PDK_ROOT)/sky130A
set tech_lef $pdk/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# The kit's LEF gives the diode cell a gate area as well as its diffusion, so
# the flow's antenna check would pass nets that sign-off fails. The run-time
# copy drops that gate area.
set cell_lef [setting_from_env CELL_LEF $flow_root/build/kit/sky130_fd_sc_hd.lef]
set slow_lib $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# run-time copies of the SRAM views: the LEF with antenna gate areas, and the
# typical-only timing view with a reachable pin slew limit
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef [setting_from_env SRAM_LEF $pdk/libs.ref/sky130_sram_macros/lef/$sram_master.lef]
set sram_lib [setting_from_env SRAM_FLOW_LIB $flow_root/build/kit/${sram_master}_TT_1p8V_25C.lib]

proc read_design_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  read_liberty $::slow_lib
  read_liberty $::sram_lib
}

proc save_stage {name} {
  file mkdir $::results
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc stage_failure {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# floorplan
set site unithd
set row_height 2.72
set site_width 0.46
set fp_utilization 0.46
set fp_aspect 1.6
set fp_die_margin {5.52 5.44}
# Clock, repair, hold and antenna cells count in the utilization, so the
# allowance is set for the routed layout. Allowances of 21.9% and 33.5% routed
# at 49.6% and 44.3% (runs route_08 and route_09), because the larger die
# needed fewer repair buffers; 29.6% lies between them at 46%.
set fp_repair_allowance 0.296
set fp_edge_strip 5.44
set fp_east_strip 60.0
set fp_macro_halo 10.0
set fp_min_row_width 14.0
# Macro top edges sit 0.8 um above a multiple of the 6.9 um gcell, where SRAM
# pins routed cleanly on sky130hd; other offsets overflowed there.
set fp_macro_edge_grid 6.9
set fp_macro_edge_offset 0.8
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# macro positions, row 0 south and column 0 west; north-west stays open
# The centre macro is as near the south-west corner as the north-east one, so
# it goes to transmit and the south-east macro to return.
set macro_open_position {2 0}
set macro_return_positions {{2 2} {2 1} {1 2} {0 2}}
set macro_transmit_positions {{0 1} {0 0} {1 1} {1 0}}
set macro_return_pattern {*rx_delay*}
set macro_transmit_pattern {*tx_delay*}
# port 0 pins lie on the south and west edges in R0; transmit faces the
# southern row channel and the western column channel, return the others
set macro_orientation {
  {0 0} R180
  {0 1} MX
  {0 2} MX
  {1 0} MY
  {1 1} R0
  {1 2} MX
  {2 1} R0
  {2 2} R0
}

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set west_pins {cclk adc_data0* adc_data1* dac_data0* dac_data1*}
set east_pins {car_*}
set north_pins {rclk rrst_n reg_* crst_n scan_*}

proc macro_grid_edges {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      set box [$inst getBBox]
      lappend xs [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      lappend ys [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return [list [lsort -unique -real -index 0 $xs] [lsort -unique -real -index 0 $ys]]
}

proc constrain_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  lassign [macro_grid_edges] columns rows
  set slot_bottom [lindex $rows 1 1]
  set north_end [expr {[lindex $columns 1 0] - $::fp_macro_halo}]
  set strip $::fp_edge_strip
  foreach {side patterns low high} [list \
      left $::west_pins $slot_bottom [expr {$core_y1 - $strip}] \
      top $::north_pins $core_x0 $north_end \
      right $::east_pins [expr {$core_y0 + $strip}] [expr {$core_y1 - $strip}]] {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $side $low $high]
  }
}

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set strap_layer met5

# power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 46.0
set met5_strap_width 1.6
set met5_strap_pitch 27.2

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {cclk cclk cclk cclk cclk cclk cclk rclk}
set scan_band 40.0
set sync_first_stage_pattern {\.meta(\$|_reg|$)}

# scan flops and their clocks, as a dict of instance name to clock
proc scan_flop_clocks {} {
  set clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set clock [get_property [get_pins $name/CLK] clocks]
    if {[llength $clock] != 1} {
      stage_failure "scan flop $name is clocked by [llength $clock] clocks"
    }
    dict set clocks $name [get_full_name $clock]
  }
  return $clocks
}

# first stages of synchronizers, by name and by a D input from another clock
proc first_stage {inst flop_clocks} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $::sync_first_stage_pattern $name]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $flop_clocks [$driver getName]]} {
      return [expr {[dict get $flop_clocks [$driver getName]] ne [dict get $flop_clocks [$inst getName]]}]
    }
  }
  return 0
}

proc scan_master_name {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?)(df[a-z]+)_([0-9]+)$} $master_name -> prefix enable base drive]} {
    return ""
  }
  set scan_base [expr {$enable eq "e" ? "se$base" : "s$base"}]
  foreach candidate [list ${prefix}${scan_base}_$drive ${prefix}${scan_base}_1] {
    if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

# global placement
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set place_density 0.62
# soft blockages in um, {x0 y0 x1 y1} each
set place_soft_blockages {}
set place_density_bin 50.0
# Units whose registers and input cones are held to the west end of the
# northern row channel, each with the depth in um that its region reaches up
# into the open slot. Left free, the inverse transform straddled the west
# macro column, and its paths and clock nets went round the macro.
set place_unit_regions {u_tx_bin_idft.* 60.0}

# The kit's rules for the slow and the fast corner. Estimates from the LEF's
# layers put a routed net at about half its extracted load, so every stage
# from global placement on estimates by the slow rules.
set extraction_rules_slow $pdk/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set extraction_rules_fast $pdk/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

proc read_timing_setup {} {
  set unmatched [layout_read_constraints $::sdc_file]
  if {$unmatched > 0} {
    stage_failure "$unmatched constraints in $::sdc_file match nothing"
  }
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
  layout_use_extraction_rules $::extraction_rules_slow
}

# spares
set spare_channel_pitch 45.0
# the slot grid is 45 um, not 50, so that a window only half over the slot
# still holds two rows and two columns of clusters
set spare_slot_pitch 45.0
set spare_slot_margin 5.0
set spare_corner_offset 7.0
set spare_line_reach 46.0
set spare_channel_cells {inv_2 inv_2 nand2_2 nor2_2 a21oi_2 mux2_2}
set spare_slot_cells {{nand2_2 nor2_2 inv_2} {a21oi_2 mux2_2 inv_2}}
set spare_flop sdfrtp_1
set spare_clock_port cclk
set spare_tie conb_1
set spare_prefix spare_
set spare_window 100.0
set spare_window_step 10.0
set spare_window_gates 12
set spare_window_flops 2
set spare_min_fraction 0.02

# detailed placement and timing
# The nitride poly cut of conb_1 (both sides) and of and2_0 (left side) breaks
# npc.2 against some neighbours, so a free site is kept there.
proc set_npc_padding {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
}
set timing_derate 0.05
set setup_wns_limit -0.61
# paths reported by unit: those within this slack
set unit_report_slack 1.0
set tie_separation 5
set port_buffer_cell sky130_fd_sc_hd__buf_4
set port_buffer_skip {cclk rclk scan_en}
set sram_pin_buffer_cell sky130_fd_sc_hd__buf_12
set sram_buffered_pins {addr0* wmask0*}

# corners for the stages behind the clock tree
set fast_lib $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corners {slow fast}

# The SRAM has a typical view only, so both corners read it.
proc read_corner_views {} {
  define_corners {*}$::corners
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  read_liberty -corner slow $::slow_lib
  read_liberty -corner slow $::sram_lib
  read_liberty -corner fast $::fast_lib
  read_liberty -corner fast $::sram_lib
}

# copies of the clock gates, by clusters of their registers
# Copies for parts of at most 96 registers within 400 um (271 copies) gave
# the most even tree, but their clock pins drew 1.0 mW more (run record
# gating_02). Parts within 800 um, of at most 256 registers, give 99 copies.
set gate_copy_size 256
set gate_copy_span 800.0

# clock tree
set cts_buffers {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_max_skew 0.2
set cts_sink_cluster_size 32
# A span of 60 um had bound the clusters at about four registers in the
# channels, with 2,012 leaf buffers for 8,808 sinks. At 100 um the leaves take
# 899 buffers and the registers' slew stays within the aim (run route_12).
set cts_sink_cluster_diameter 100
# Sign-off holds clock pins to 150 ps at tt, and a routed register pin at tt
# shows about 0.63 times the slew that the tree builder gives it at ss (97 ps
# against 153 ps on route_13). An aim of 150 ps at ss bound the leaf buffers
# by slew, not by their count, and they drew 10 mW of the clock's 23 mW. The
# leaves now aim at 200 ps at ss and are limited to 230 ps there, which
# leaves about 20 ps under the limit at tt (run power_01).
set cts_max_slew 0.200
set cts_max_sink_slew 0.230
set hold_margin 0.1
set setup_margin 0.0
# registers on port paths, against the mean clock arrival: the larger of a
# share of the period and a fixed bound, with macros on the die
set port_arrival_share 0.03
set port_arrival_bound 0.5
set scan_tree_fanout 24
set scan_tree_buffer sky130_fd_sc_hd__buf_8

# routing
# At adjustments of 0.6, 0.45, 0.2 and 0.15 the first global route overflowed
# by 11,372 tracks, nine tenths of it on the horizontal layers in the row
# channels, while met4 carried a quarter of its tracks and every edge still
# had free tracks (run route_11). These values follow the measured use, and the
# detailed router still finishes clean (run route_12).
set route_layer_adjustments {met1 0.4 met2 0.35 met3 0.05 met4 0.05}
set antenna_ratio_margin 30
set route_setup_wns_limit [setting_from_env FLOW_ROUTE_SETUP_LIMIT -0.2]
set route_time_limit 5400
set filler_cells {sky130_fd_sc_hd__fill_*}
