name,figure,value
ifmux,bench_carrier_msps,10.3127
ifmux,bench_rx_latency_cycles,24
ifmux,bench_tx_latency_cycles,21
ifmux,cell_area_um2,771910
ifmux,core_area_um2,3.93711e+06
ifmux,die_area_um2,4.00946e+06
ifmux,excepted_endpoints,20846
ifmux,exceptions,18
ifmux,hold_slack_ns,0.111037
ifmux,max_delays_ns,32.121
ifmux,multicycles,3
ifmux,period_ns,12.121
ifmux,power_mw,104.287
ifmux,setup_slack_ns,0.759304
ifmux,synth_cells,44242
ifmux,timed_endpoints,51360
ifmux,wire_length_um,3.33332e+06
