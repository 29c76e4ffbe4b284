include = "signoff/ifmux.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ifmux.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifmux_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifmux_shift.sdc"]

# The copies of the kit's views that the flow reads: the LEF with antenna gate areas, and the typical timing
# view with the slew limit of port 0's address and mask pins at 0.07 ns in place of 0.04 ns. No cell of the kit
# reaches 0.04 ns at ss; a buf_12 in the first row beside each pin reaches 0.07 ns with the routed load
# (specification, section Delay lines). Port 1's address is tied low and never switches, so it takes the macro's
# default of 0.5 ns. Only these limits differ from the kit's view.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/sram_model.sv"]

# port budgets that the specification leaves to the constraints
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "cclk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rclk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "crst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rrst_n"
driver = "sky130_fd_sc_hd__buf_2"

# the functional ports keep their functional budgets while the chains shift
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 4.8]
load_ff = 10

[[timing.port]]
name = "car_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# resets
[[crossing]]
scheme = "reset"
from = ["crst_n", "rrst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["crst_n", "rrst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every flop's reset from its pin and changes it only between shifts"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request"]
reason = "four-phase request from rclk, taken by a two-flop synchronizer on cclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.acknowledge"]
reason = "four-phase acknowledge from cclk, taken by a two-flop synchronizer on rclk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_we", "u_reg_bridge.hold_addr", "u_reg_bridge.hold_wdata", "u_reg_bridge.read_hold"]
reason = "holding registers loaded only while the handshake is idle; the cclk access follows the synchronized request and the rclk read data load follows the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into eight chains after placement, and scan_en at 0 gives the functional netlist"

[power]
workload = "test=workload"

# power at the workload, 10% under release 1.0's 104.3 mW (run signoff_05)
[[goal]]
figure = "power_mw"
max = 93.9

# code that the built design cannot reach
[[coverage.exclude]]
module = "ifmux_coeffs_pkg"
text = ["4: return PROTOTYPE_4", "5: return PROTOTYPE_5", "default: return 0"]
reason = "The design is built with TAPS = 3, so the filter banks take only the arm for 3. The arms for 4 and 5 serve the other builds that the specification allows, and the default arm lies outside its range of 3 to 5."

[[coverage.exclude]]
module = "rx_carrier"
text = ["value[31:25] == {7{value[31]}}", "26'h2000000 : 26'h1ffffff"]
reason = "The clamp of the leakage integrator is never taken. With the built coefficients the bin transform output z never exceeds 10,736 in magnitude for any ADC input, the estimate d only moves toward z and keeps that bound, and so d_acc + (w <<< 10) with w = sat16(z - d) stays inside 2^25 in every cycle."
