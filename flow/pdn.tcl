source [file join [file dirname [info script]] settings.tcl]

read_design_views
read_db $results/2_scan_replace.odb

# supplies
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# standard-cell grid
# met4 straps stand closer than the narrowest row piece (the east strip), so
# that every rail reaches one; met5 runs to both side edges as the block pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
  -offset [expr {$met4_strap_pitch / 2}]
add_pdn_stripe -grid core -layer $strap_layer -width $met5_strap_width -pitch $met5_strap_pitch \
  -offset [expr {$met5_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers [list met4 $strap_layer]

# SRAM rings
# The macro's met4 ring sides take via4 from every met5 strap crossing it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $fp_macro_halo $fp_macro_halo $fp_macro_halo $fp_macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers [list met4 $strap_layer]

pdngen

# block supply pins at the strap ends
# pdngen makes each whole met5 strap a pin, and a pin is where the chip grid may
# feed the block. The chip grid joins only at the west and east edges, so only
# the end pieces of each strap stay pins.
set block [ord::get_db_block]
foreach net_name [list $power_net $ground_net] {
  set bterm [$block findBTerm $net_name]
  set ends {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getDX] < [$box getDY] * 4} {
        lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set end_pin [odb::dbBPin_create $bterm]
  foreach end $ends {
    odb::dbBox_create $end_pin {*}$end
  }
  $end_pin setPlacementStatus FIRM
  if {[llength $ends] < 2} {
    stage_failure "$net_name has [llength $ends] pin shapes at the strap ends"
  }
  puts "$net_name: [llength $ends] pin shapes at the strap ends"
}

save_stage 3_pdn
