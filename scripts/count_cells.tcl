# cells of a layout by kind, with their area
source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [setting_from_env CHECK_LAYOUT $results/final.odb]
set report_file [setting_from_env CHECK_REPORT ""]

read_design_views
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set kinds {
  logic "synthesized logic and registers"
  scan "scan enable tree"
  port "port buffers"
  sram "SRAM pin buffers"
  spare "spares and their ties"
  clock "clock tree"
  design "slew, load and wire repair"
  setup "setup repair"
  hold "hold buffers"
  antenna "antenna repair"
  fill "fill and taps"
}
foreach {kind text} $kinds {
  set count($kind) 0
  set area($kind) 0.0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set kind [layout_inserted_kind $name]
  if {[regexp {__(fill|tapvpwrvgnd|decap)_[0-9]+$} [$master getName]]} {
    set kind fill
  } elseif {$kind ne ""} {
  } elseif {[string match $spare_prefix* $name]} {
    set kind spare
  } elseif {[string match port_buffer_* $name]} {
    set kind port
  } elseif {[string match sram_pin_buffer_* $name]} {
    set kind sram
  } elseif {[string match scan_en_tree* $name]} {
    set kind scan
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set lines [list [format "%-34s %8s %12s" kind cells area_um2]]
set total_count 0
set total_area 0.0
foreach {kind text} $kinds {
  lappend lines [format "%-34s %8d %12.0f" $text $count($kind) $area($kind)]
  if {$kind ne "fill"} {
    incr total_count $count($kind)
    set total_area [expr {$total_area + $area($kind)}]
  }
}
lappend lines [format "%-34s %8d %12.0f" "placed cells, without fill and taps" $total_count $total_area]
puts [join $lines \n]
if {$report_file ne ""} {
  set out [open $report_file w]
  puts $out [join $lines \n]
  close $out
}
