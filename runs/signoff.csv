name,figure,value,commit,verdict
lane_pair,bench_cycles,5779,61bf030,PASS
lane_pair,bench_throughput_gbps,850.16,61bf030,PASS
lane_pair,cell_area_um2,2401.21,61bf030,PASS
lane_pair,core_area_um2,6339.06,61bf030,PASS
lane_pair,die_area_um2,6530.53,61bf030,PASS
lane_pair,excepted_endpoints,0,61bf030,PASS
lane_pair,exceptions,2,61bf030,PASS
lane_pair,hold_slack_ns,0.007427,61bf030,PASS
lane_pair,period_ns,0.941,61bf030,PASS
lane_pair,power_mw,40.0815,61bf030,PASS
lane_pair,setup_slack_ns,0.012213,61bf030,PASS
lane_pair,synth_cells,14230,61bf030,PASS
lane_pair,timed_endpoints,12048,61bf030,PASS
lane_pair,wire_length_um,100961,61bf030,PASS
reorder_crossbar,bench_cycles,5779,61bf030,PASS
reorder_crossbar,bench_throughput_gbps,850.16,61bf030,PASS
reorder_crossbar,cell_area_um2,3349.04,61bf030,PASS
reorder_crossbar,core_area_um2,6019.73,61bf030,PASS
reorder_crossbar,die_area_um2,6208.46,61bf030,PASS
reorder_crossbar,excepted_endpoints,0,61bf030,PASS
reorder_crossbar,exceptions,2,61bf030,PASS
reorder_crossbar,hold_slack_ns,0.00928,61bf030,PASS
reorder_crossbar,period_ns,0.941,61bf030,PASS
reorder_crossbar,power_mw,12.8871,61bf030,PASS
reorder_crossbar,setup_slack_ns,0.037255,61bf030,PASS
reorder_crossbar,synth_cells,19886,61bf030,PASS
reorder_crossbar,timed_endpoints,10280,61bf030,PASS
reorder_crossbar,wire_length_um,190936,61bf030,PASS
rx_pma,bench_cycles,5779,61bf030,PASS
rx_pma,bench_throughput_gbps,850.16,61bf030,PASS
rx_pma,cell_area_um2,1312.64,61bf030,PASS
rx_pma,core_area_um2,44087.9,61bf030,PASS
rx_pma,die_area_um2,44570.7,61bf030,PASS
rx_pma,excepted_endpoints,236,61bf030,PASS
rx_pma,exceptions,10,61bf030,PASS
rx_pma,hold_slack_ns,0.007574,61bf030,PASS
rx_pma,max_delays_ns,10.941,61bf030,PASS
rx_pma,period_ns,0.941,61bf030,PASS
rx_pma,power_mw,182.513,61bf030,PASS
rx_pma,setup_slack_ns,0.135808,61bf030,PASS
rx_pma,synth_cells,5002,61bf030,PASS
rx_pma,timed_endpoints,14900,61bf030,PASS
rx_pma,wire_length_um,186693,61bf030,PASS
rx_pma_a1,bench_cycles,5779,61bf030,PASS
rx_pma_a1,bench_throughput_gbps,850.16,61bf030,PASS
rx_pma_a1,cell_area_um2,1312.64,61bf030,PASS
rx_pma_a1,core_area_um2,44087.9,61bf030,PASS
rx_pma_a1,die_area_um2,44570.7,61bf030,PASS
rx_pma_a1,excepted_endpoints,236,61bf030,PASS
rx_pma_a1,exceptions,10,61bf030,PASS
rx_pma_a1,hold_slack_ns,0.007574,61bf030,PASS
rx_pma_a1,max_delays_ns,10.941,61bf030,PASS
rx_pma_a1,period_ns,0.941,61bf030,PASS
rx_pma_a1,power_mw,182.513,61bf030,PASS
rx_pma_a1,setup_slack_ns,0.135808,61bf030,PASS
rx_pma_a1,synth_cells,5011,61bf030,PASS
rx_pma_a1,timed_endpoints,14900,61bf030,PASS
rx_pma_a1,wire_length_um,186802,61bf030,PASS
rx_pma_eco,bench_cycles,5779,c543123,PASS
rx_pma_eco,bench_throughput_gbps,850.16,c543123,PASS
rx_pma_eco,cell_area_um2,1339.87,c543123,PASS
rx_pma_eco,core_area_um2,44087.9,c543123,PASS
rx_pma_eco,die_area_um2,44570.7,c543123,PASS
rx_pma_eco,excepted_endpoints,240,c543123,PASS
rx_pma_eco,exceptions,10,c543123,PASS
rx_pma_eco,hold_slack_ns,0.007511,c543123,PASS
rx_pma_eco,max_delays_ns,10.941,c543123,PASS
rx_pma_eco,period_ns,0.941,c543123,PASS
rx_pma_eco,power_mw,182.557,c543123,PASS
rx_pma_eco,setup_slack_ns,0.092853,c543123,PASS
rx_pma_eco,synth_cells,5081,c543123,PASS
rx_pma_eco,timed_endpoints,14984,c543123,PASS
rx_pma_eco,wire_length_um,192664,c543123,PASS
