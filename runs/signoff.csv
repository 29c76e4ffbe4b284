name,figure,value
ifmux,bench_carrier_msps,10.3127
ifmux,bench_rx_latency_cycles,24
ifmux,bench_tx_latency_cycles,21
ifmux,cell_area_um2,766027
ifmux,core_area_um2,3.93711e+06
ifmux,die_area_um2,4.00946e+06
ifmux,excepted_endpoints,20978
ifmux,exceptions,18
ifmux,hold_slack_ns,0.107593
ifmux,max_delays_ns,32.121
ifmux,multicycles,3
ifmux,period_ns,12.121
ifmux,power_mw,93.6107
ifmux,setup_slack_ns,0.579897
ifmux,synth_cells,45347
ifmux,timed_endpoints,51647
ifmux,wire_length_um,3.36745e+06
ifmux_a1,bench_carrier_msps,10.3127
ifmux_a1,bench_rx_latency_cycles,24
ifmux_a1,bench_tx_latency_cycles,21
ifmux_a1,cell_area_um2,766027
ifmux_a1,core_area_um2,3.93711e+06
ifmux_a1,die_area_um2,4.00946e+06
ifmux_a1,excepted_endpoints,20984
ifmux_a1,exceptions,18
ifmux_a1,hold_slack_ns,0.10742
ifmux_a1,max_delays_ns,32.121
ifmux_a1,multicycles,3
ifmux_a1,period_ns,12.121
ifmux_a1,power_mw,93.6244
ifmux_a1,setup_slack_ns,0.579897
ifmux_a1,synth_cells,45108
ifmux_a1,timed_endpoints,51651
ifmux_a1,wire_length_um,3.37541e+06
