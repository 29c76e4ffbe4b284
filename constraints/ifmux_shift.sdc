# clocks
create_clock -name cclk -period 40.0 [get_ports cclk]
create_clock -name rclk -period 40.0 [get_ports rclk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# test controls
# Shifting holds scan_en and scan_mode high: every flop loads the chain, every clock gate is open, and the resets
# bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM's default input limit. Its address and mask pins are held to 0.07 ns by the SRAM's timing view, since a
# pin's limit can't be set here, and a buffer beside each of them reaches that.
set_max_transition 0.5 [current_design]

# port budgets against the registers' mean clock arrival
# The functional ports keep their functional budgets, because the timer still checks the flops' data pins while
# they shift.
source /opt/signoff/sdc.tcl
set converter_clock [at_mean_arrival cclk]
set register_clock [at_mean_arrival rclk]

# converters, west edge
set adc_ports [get_ports {adc_data0[*] adc_data1[*]}]
set dac_ports [get_ports {dac_data0[*] dac_data1[*]}]
set_input_delay {*}$converter_clock -max 4.8 $adc_ports
set_input_delay {*}$converter_clock -min 0.0 $adc_ports
set_output_delay {*}$converter_clock -max 4.8 $dac_ports
set_output_delay {*}$converter_clock -min 0.0 $dac_ports

# carriers, east edge
set carrier_inputs [get_ports {car_tx*}]
set carrier_outputs [get_ports {car_rx* car_frame}]
set_input_delay {*}$converter_clock -max 6.0 $carrier_inputs
set_input_delay {*}$converter_clock -min 0.0 $carrier_inputs
set_output_delay {*}$converter_clock -max 6.0 $carrier_outputs
set_output_delay {*}$converter_clock -min 0.0 $carrier_outputs

# register port, north edge
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$register_clock -max 18.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 18.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# scan, north edge
# The tester drives and samples the chains at the shift rate. The functional mode times the same ports against the
# converter clock, so the budget of 4 ns is set there, and here it leaves over 30 ns for the wires.
# Chain 7 holds the rclk flops and chains 0 to 6 the cclk flops.
set scan_budget 4.0
set rclk_chain 7
for {set chain 0} {$chain < 8} {incr chain} {
  set chain_clock [expr {$chain == $rclk_chain ? $register_clock : $converter_clock}]
  set_input_delay {*}$chain_clock -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# scan_en and scan_mode reach the rclk flops too, where the bound between the clocks covers them
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$converter_clock -max $scan_budget $scan_controls
set_input_delay {*}$converter_clock -min 0.0 $scan_controls

# asynchronous resets
# With scan_mode high, crst_n and rrst_n drive every flop's reset straight from the pin. The tester moves them only
# between shifts, so the reset trees are bounded to half a shift period and removal is not checked.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {crst_n rrst_n}]
set_false_path -hold -from [get_ports {crst_n rrst_n}]

# register bridge crossings
# The chains never cross between rclk and cclk, and the bridge's functional crossings keep the bound of the
# functional mode: one converter cycle, with hold unchecked because the clocks have no fixed phase.
set_max_delay 12.121 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks cclk]
set_max_delay 12.121 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks rclk]
