# slew at the SRAM address and mask pins on a routed layout, slow corner
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [setting_from_env CHECK_LAYOUT $results/final.odb]

read_corner_views
read_db $layout
set ::clock_tree_built 1
read_timing_setup
layout_extract_for_timing $extraction_rules_slow

set worst 0.0
set worst_pin ""
set count 0
foreach pin [get_pins {*u_sram.u_macro/addr0[*] *u_sram.u_macro/wmask0[*]}] {
  foreach property {actual_rise_transition_max actual_fall_transition_max} {
    set slew [get_property $pin $property]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  incr count
}
puts [format "sram pins %d, worst slew at ss %.4f ns at %s" $count $worst $worst_pin]
