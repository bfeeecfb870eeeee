name,figure,value
lane_pair,bench_cycles,5524
lane_pair,bench_throughput_gbps,850.16
lane_pair,cell_area_um2,2383.39
lane_pair,core_area_um2,6337.31
lane_pair,die_area_um2,6530.18
lane_pair,excepted_endpoints,0
lane_pair,exceptions,2
lane_pair,hold_slack_ns,0.010161
lane_pair,period_ns,0.941
lane_pair,power_mw,40.1363
lane_pair,setup_slack_ns,0.025643
lane_pair,synth_cells,14230
lane_pair,timed_endpoints,12048
lane_pair,wire_length_um,100312
reorder_crossbar,bench_cycles,5524
reorder_crossbar,bench_throughput_gbps,850.16
reorder_crossbar,cell_area_um2,3494.83
reorder_crossbar,core_area_um2,7000.76
reorder_crossbar,die_area_um2,7199.22
reorder_crossbar,excepted_endpoints,0
reorder_crossbar,exceptions,2
reorder_crossbar,hold_slack_ns,0.010162
reorder_crossbar,period_ns,0.941
reorder_crossbar,power_mw,15.4334
reorder_crossbar,setup_slack_ns,0.018208
reorder_crossbar,synth_cells,17584
reorder_crossbar,timed_endpoints,13064
reorder_crossbar,wire_length_um,350691
rx_pma,bench_cycles,5524
rx_pma,bench_throughput_gbps,850.16
rx_pma,cell_area_um2,2098.89
rx_pma,core_area_um2,45242.3
rx_pma,die_area_um2,45731
rx_pma,excepted_endpoints,236
rx_pma,exceptions,10
rx_pma,hold_slack_ns,0.006617
rx_pma,max_delays_ns,10.941
rx_pma,period_ns,0.941
rx_pma,power_mw,188.559
rx_pma,setup_slack_ns,0.048783
rx_pma,synth_cells,5001
rx_pma,timed_endpoints,14900
rx_pma,wire_length_um,159881
