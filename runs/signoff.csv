name,figure,value,commit,verdict
lane_pair,bench_cycles,5779,ef88a32,PASS
lane_pair,bench_throughput_gbps,850.16,ef88a32,PASS
lane_pair,cell_area_um2,2382.81,ef88a32,PASS
lane_pair,core_area_um2,6339.06,ef88a32,PASS
lane_pair,die_area_um2,6530.53,ef88a32,PASS
lane_pair,excepted_endpoints,0,ef88a32,PASS
lane_pair,exceptions,2,ef88a32,PASS
lane_pair,hold_slack_ns,0.009387,ef88a32,PASS
lane_pair,period_ns,0.941,ef88a32,PASS
lane_pair,power_mw,40.1592,ef88a32,PASS
lane_pair,setup_slack_ns,0.025952,ef88a32,PASS
lane_pair,synth_cells,14230,ef88a32,PASS
lane_pair,timed_endpoints,12048,ef88a32,PASS
lane_pair,wire_length_um,100514,ef88a32,PASS
reorder_crossbar,bench_cycles,5779,ef88a32,PASS
reorder_crossbar,bench_throughput_gbps,850.16,ef88a32,PASS
reorder_crossbar,cell_area_um2,3337.07,ef88a32,PASS
reorder_crossbar,core_area_um2,6019.73,ef88a32,PASS
reorder_crossbar,die_area_um2,6208.46,ef88a32,PASS
reorder_crossbar,excepted_endpoints,0,ef88a32,PASS
reorder_crossbar,exceptions,2,ef88a32,PASS
reorder_crossbar,hold_slack_ns,0.00869,ef88a32,PASS
reorder_crossbar,period_ns,0.941,ef88a32,PASS
reorder_crossbar,power_mw,12.9506,ef88a32,PASS
reorder_crossbar,setup_slack_ns,0.032079,ef88a32,PASS
reorder_crossbar,synth_cells,19886,ef88a32,PASS
reorder_crossbar,timed_endpoints,10280,ef88a32,PASS
reorder_crossbar,wire_length_um,190714,ef88a32,PASS
rx_pma,bench_cycles,5779,ef88a32,PASS
rx_pma,bench_throughput_gbps,850.16,ef88a32,PASS
rx_pma,cell_area_um2,1292.6,ef88a32,PASS
rx_pma,core_area_um2,44087.9,ef88a32,PASS
rx_pma,die_area_um2,44570.7,ef88a32,PASS
rx_pma,excepted_endpoints,236,ef88a32,PASS
rx_pma,exceptions,10,ef88a32,PASS
rx_pma,hold_slack_ns,0.010552,ef88a32,PASS
rx_pma,max_delays_ns,10.941,ef88a32,PASS
rx_pma,period_ns,0.941,ef88a32,PASS
rx_pma,power_mw,182.514,ef88a32,PASS
rx_pma,setup_slack_ns,0.131162,ef88a32,PASS
rx_pma,synth_cells,4985,ef88a32,PASS
rx_pma,timed_endpoints,14900,ef88a32,PASS
rx_pma,wire_length_um,185884,ef88a32,PASS
rx_pma_eco,bench_cycles,5779,ef88a32,PASS
rx_pma_eco,bench_throughput_gbps,850.16,ef88a32,PASS
rx_pma_eco,cell_area_um2,1315.83,ef88a32,PASS
rx_pma_eco,core_area_um2,44087.9,ef88a32,PASS
rx_pma_eco,die_area_um2,44570.7,ef88a32,PASS
rx_pma_eco,excepted_endpoints,240,ef88a32,PASS
rx_pma_eco,exceptions,10,ef88a32,PASS
rx_pma_eco,hold_slack_ns,0.009845,ef88a32,PASS
rx_pma_eco,max_delays_ns,10.941,ef88a32,PASS
rx_pma_eco,period_ns,0.941,ef88a32,PASS
rx_pma_eco,power_mw,182.556,ef88a32,PASS
rx_pma_eco,setup_slack_ns,0.042629,ef88a32,PASS
rx_pma_eco,synth_cells,5080,ef88a32,PASS
rx_pma_eco,timed_endpoints,14984,ef88a32,PASS
rx_pma_eco,wire_length_um,191638,ef88a32,PASS
