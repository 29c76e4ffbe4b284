source [file join [file dirname [info script]] settings.tcl]

read_design_views
read_db $results/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  stage_failure "no net $scan_enable_port"
}

# swap every flip-flop for its scan twin
# The masters differ in their pins, so each flop is rebuilt under its own
# name with the same connections; scan data stays open until stitching.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set scan_name [scan_master_name [$master getName]]
  if {$scan_name eq ""} {
    if {[string match *dlclkp* [$master getName]]} {
      continue
    }
    lappend missing "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan_replace: $swapped flops swapped"
if {[llength $missing] > 0} {
  stage_failure "no scan twin for [llength $missing] flops: [lrange $missing 0 9]"
}

save_stage 2_scan_replace
