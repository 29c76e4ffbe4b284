# IF cable multiplexer, the specification's sign-off limits

kind = "block"
kit = "sky130hd"

# planned size, held as a ceiling at twice the estimate of 39,000 placed cells
cells = 78000

# converter clock: 82.5 MHz at ss_100C_1v60
[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.36]

# register clock: 25 MHz, asynchronous to cclk
[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# scan shift: 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# converter pins, west edge: the converters abut
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# carrier ports, east edge: the modem is across the die
[[timing.port]]
name = "car_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# register port, north edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[limits]
ir_drop_pct = 2

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 1.5

# sustained throughput: one sample per carrier every 8 cycles
[[goal]]
figure = "bench_carrier_msps"
min = 10.3125

# fixed latency at zero programmed delay
[[goal]]
figure = "bench_rx_latency_cycles"
max = 40

[[goal]]
figure = "bench_tx_latency_cycles"
max = 40

# outline, fixed at RTL freeze: 1.6:1 at 46% utilization with spares counted,
# die 2,532.76 x 1,583.04 um
[[goal]]
figure = "die_area_um2"
max = 4009500
