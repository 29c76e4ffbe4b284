# Joins each copy of a clock gate back into the gate of the netlist, in the
# design in memory, for an equivalence check against the RTL.
#
# The clock tree stage copies each clock gate of registers for parts of its
# registers (flow/cts.tcl): a copy is the gate's own cell, named after it with
# "_copy" and a number, on the same clock, enable and test enable nets. The
# tree and the repairs then put buffers and pairs of inverters on those nets,
# so each input is traced back through buffers and inverters, counting the
# inversions, to the net that a logic cell or a port drives. Repair may size
# a copy, and sizes of a cell share its function. Where the copy's and the
# gate's cells are sizes of one cell and their inputs trace back to the same
# nets with the same count of inversions modulo two, the two cells give the
# same output in every cycle, and the loads of the
# copy's output are moved to the gate's output and the copy is removed. A copy
# whose cell or traced inputs differ from its gate's stops the script, and so
# does a copy without its gate.

proc traced_source {net} {
  set parity 0
  for {set hops 0} {$hops < 1000} {incr hops} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list $net $parity]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(clk)?inv_[0-9]+$} $master]} {
      set parity [expr {!$parity}]
    } elseif {![regexp {^sky130_fd_sc_hd__(clk)?(buf|bufbuf)_[0-9]+$} $master]} {
      return [list $net $parity]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

set block [ord::get_db_block]
set merged 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)_copy[0-9]+$} $name -> gate_name]
      || ![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    puts "merge_gate_copies: FAIL: $name has no gate $gate_name"
    exit 1
  }
  # sizes of one cell share its function
  if {[regsub {_[0-9]+$} [[$gate getMaster] getName] ""] ne [regsub {_[0-9]+$} [[$inst getMaster] getName] ""]} {
    puts "merge_gate_copies: FAIL: $name is a [[$inst getMaster] getName], its gate a [[$gate getMaster] getName]"
    exit 1
  }
  foreach pin {CLK GATE SCE} {
    set copy_net [[$inst findITerm $pin] getNet]
    set gate_net [[$gate findITerm $pin] getNet]
    if {$copy_net ne "NULL"} {
      set copy_net [traced_source $copy_net]
    }
    if {$gate_net ne "NULL"} {
      set gate_net [traced_source $gate_net]
    }
    if {$copy_net eq "NULL" || $gate_net eq "NULL" || $copy_net ne $gate_net} {
      puts "merge_gate_copies: FAIL: $name/$pin does not trace back to the net of $gate_name/$pin"
      exit 1
    }
  }
  set copy_out [[$inst findITerm GCLK] getNet]
  set gate_out [[$gate findITerm GCLK] getNet]
  if {$copy_out eq "NULL" || $gate_out eq "NULL" || [llength [$copy_out getBTerms]] > 0} {
    puts "merge_gate_copies: FAIL: the output of $name or $gate_name is open or a port"
    exit 1
  }
  foreach iterm [$copy_out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $gate_out
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $copy_out
  incr merged
}
puts "merge_gate_copies: $merged copies joined into their gates"
