name,figure,value
barberry_tl,bench_packet_cycles,65
barberry_tl,bench_rx_latency_cycles,11
barberry_tl,cell_area_um2,17017.7
barberry_tl,core_area_um2,34962.1
barberry_tl,die_area_um2,36057.6
barberry_tl,excepted_endpoints,95902
barberry_tl,exceptions,26
barberry_tl,hold_slack_ns,0.009188
barberry_tl,max_delays_ns,6.7407
barberry_tl,period_ns,0.7407
barberry_tl,power_mw,135.42
barberry_tl,setup_slack_ns,0.013191
barberry_tl,synth_cells,96780
barberry_tl,timed_endpoints,142501
barberry_tl,wire_length_um,769052
tl_aon,bench_packet_cycles,65
tl_aon,bench_rx_latency_cycles,11
tl_aon,cell_area_um2,1951.18
tl_aon,core_area_um2,2998.23
tl_aon,die_area_um2,3176.57
tl_aon,excepted_endpoints,14732
tl_aon,exceptions,16
tl_aon,hold_slack_ns,0.010697
tl_aon,max_delays_ns,6.2
tl_aon,period_ns,4
tl_aon,power_mw,0.447109
tl_aon,setup_slack_ns,0.077731
tl_aon,synth_cells,7218
tl_aon,timed_endpoints,17738
tl_aon,wire_length_um,66774.5
