name,figure,value,commit,verdict
lane_pair,bench_cycles,6042,ca4dda7,PASS
lane_pair,bench_throughput_gbps,900.9,ca4dda7,PASS
lane_pair,cell_area_um2,2332.71,ca4dda7,PASS
lane_pair,core_area_um2,6339.06,ca4dda7,PASS
lane_pair,die_area_um2,6530.53,ca4dda7,PASS
lane_pair,excepted_endpoints,0,ca4dda7,PASS
lane_pair,exceptions,2,ca4dda7,PASS
lane_pair,hold_slack_ns,0.011182,ca4dda7,PASS
lane_pair,period_ns,0.888,ca4dda7,PASS
lane_pair,power_mw,41.9273,ca4dda7,PASS
lane_pair,setup_slack_ns,0.049148,ca4dda7,PASS
lane_pair,synth_cells,13393,ca4dda7,PASS
lane_pair,timed_endpoints,12048,ca4dda7,PASS
lane_pair,wire_length_um,102727,ca4dda7,PASS
reorder_crossbar,bench_cycles,6042,ca4dda7,PASS
reorder_crossbar,bench_throughput_gbps,900.9,ca4dda7,PASS
reorder_crossbar,cell_area_um2,3345.31,ca4dda7,PASS
reorder_crossbar,core_area_um2,6019.73,ca4dda7,PASS
reorder_crossbar,die_area_um2,6208.46,ca4dda7,PASS
reorder_crossbar,excepted_endpoints,0,ca4dda7,PASS
reorder_crossbar,exceptions,2,ca4dda7,PASS
reorder_crossbar,hold_slack_ns,0.009452,ca4dda7,PASS
reorder_crossbar,period_ns,0.888,ca4dda7,PASS
reorder_crossbar,power_mw,13.7055,ca4dda7,PASS
reorder_crossbar,setup_slack_ns,0.026387,ca4dda7,PASS
reorder_crossbar,synth_cells,19909,ca4dda7,PASS
reorder_crossbar,timed_endpoints,10288,ca4dda7,PASS
reorder_crossbar,wire_length_um,196894,ca4dda7,PASS
rx_pma,bench_cycles,6042,ca4dda7,PASS
rx_pma,bench_throughput_gbps,900.9,ca4dda7,PASS
rx_pma,cell_area_um2,1304.09,ca4dda7,PASS
rx_pma,core_area_um2,44087.9,ca4dda7,PASS
rx_pma,die_area_um2,44570.7,ca4dda7,PASS
rx_pma,excepted_endpoints,236,ca4dda7,PASS
rx_pma,exceptions,10,ca4dda7,PASS
rx_pma,hold_slack_ns,0.01021,ca4dda7,PASS
rx_pma,max_delays_ns,10.888,ca4dda7,PASS
rx_pma,period_ns,0.888,ca4dda7,PASS
rx_pma,power_mw,190.961,ca4dda7,PASS
rx_pma,setup_slack_ns,0.121474,ca4dda7,PASS
rx_pma,synth_cells,5000,ca4dda7,PASS
rx_pma,timed_endpoints,14904,ca4dda7,PASS
rx_pma,wire_length_um,186704,ca4dda7,PASS
rx_pma_eco,bench_cycles,6042,ca4dda7,PASS
rx_pma_eco,bench_throughput_gbps,900.9,ca4dda7,PASS
rx_pma_eco,cell_area_um2,1332.19,ca4dda7,PASS
rx_pma_eco,core_area_um2,44087.9,ca4dda7,PASS
rx_pma_eco,die_area_um2,44570.7,ca4dda7,PASS
rx_pma_eco,excepted_endpoints,240,ca4dda7,PASS
rx_pma_eco,exceptions,10,ca4dda7,PASS
rx_pma_eco,hold_slack_ns,0.003213,ca4dda7,PASS
rx_pma_eco,max_delays_ns,10.888,ca4dda7,PASS
rx_pma_eco,period_ns,0.888,ca4dda7,PASS
rx_pma_eco,power_mw,191.019,ca4dda7,PASS
rx_pma_eco,setup_slack_ns,0.120288,ca4dda7,PASS
rx_pma_eco,synth_cells,5080,ca4dda7,PASS
rx_pma_eco,timed_endpoints,14988,ca4dda7,PASS
rx_pma_eco,wire_length_um,193625,ca4dda7,PASS
