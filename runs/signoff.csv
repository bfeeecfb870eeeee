name,figure,value,commit,verdict
lane_pair,bench_cycles,6042,7f91c21,PASS
lane_pair,bench_throughput_gbps,900.9,7f91c21,PASS
lane_pair,cell_area_um2,2332.71,7f91c21,PASS
lane_pair,core_area_um2,6339.06,7f91c21,PASS
lane_pair,die_area_um2,6530.53,7f91c21,PASS
lane_pair,excepted_endpoints,0,7f91c21,PASS
lane_pair,exceptions,2,7f91c21,PASS
lane_pair,hold_slack_ns,0.011182,7f91c21,PASS
lane_pair,period_ns,0.888,7f91c21,PASS
lane_pair,power_mw,41.9273,7f91c21,PASS
lane_pair,setup_slack_ns,0.049148,7f91c21,PASS
lane_pair,synth_cells,13393,7f91c21,PASS
lane_pair,timed_endpoints,12048,7f91c21,PASS
lane_pair,wire_length_um,102727,7f91c21,PASS
reorder_crossbar,bench_cycles,6042,7f91c21,PASS
reorder_crossbar,bench_throughput_gbps,900.9,7f91c21,PASS
reorder_crossbar,cell_area_um2,3341.9,7f91c21,PASS
reorder_crossbar,core_area_um2,6019.73,7f91c21,PASS
reorder_crossbar,die_area_um2,6208.46,7f91c21,PASS
reorder_crossbar,excepted_endpoints,0,7f91c21,PASS
reorder_crossbar,exceptions,2,7f91c21,PASS
reorder_crossbar,hold_slack_ns,0.009196,7f91c21,PASS
reorder_crossbar,period_ns,0.888,7f91c21,PASS
reorder_crossbar,power_mw,13.651,7f91c21,PASS
reorder_crossbar,setup_slack_ns,0.022995,7f91c21,PASS
reorder_crossbar,synth_cells,19896,7f91c21,PASS
reorder_crossbar,timed_endpoints,10280,7f91c21,PASS
reorder_crossbar,wire_length_um,196452,7f91c21,PASS
rx_pma,bench_cycles,6042,7f91c21,PASS
rx_pma,bench_throughput_gbps,900.9,7f91c21,PASS
rx_pma,cell_area_um2,1305.9,7f91c21,PASS
rx_pma,core_area_um2,44087.9,7f91c21,PASS
rx_pma,die_area_um2,44570.7,7f91c21,PASS
rx_pma,excepted_endpoints,236,7f91c21,PASS
rx_pma,exceptions,10,7f91c21,PASS
rx_pma,hold_slack_ns,0.009854,7f91c21,PASS
rx_pma,max_delays_ns,10.888,7f91c21,PASS
rx_pma,period_ns,0.888,7f91c21,PASS
rx_pma,power_mw,190.835,7f91c21,PASS
rx_pma,setup_slack_ns,0.136907,7f91c21,PASS
rx_pma,synth_cells,5001,7f91c21,PASS
rx_pma,timed_endpoints,14900,7f91c21,PASS
rx_pma,wire_length_um,184760,7f91c21,PASS
rx_pma_a1,bench_cycles,6042,7f91c21,PASS
rx_pma_a1,bench_throughput_gbps,900.9,7f91c21,PASS
rx_pma_a1,cell_area_um2,1305.9,7f91c21,PASS
rx_pma_a1,core_area_um2,44087.9,7f91c21,PASS
rx_pma_a1,die_area_um2,44570.7,7f91c21,PASS
rx_pma_a1,excepted_endpoints,236,7f91c21,PASS
rx_pma_a1,exceptions,10,7f91c21,PASS
rx_pma_a1,hold_slack_ns,0.009854,7f91c21,PASS
rx_pma_a1,max_delays_ns,10.888,7f91c21,PASS
rx_pma_a1,period_ns,0.888,7f91c21,PASS
rx_pma_a1,power_mw,190.835,7f91c21,PASS
rx_pma_a1,setup_slack_ns,0.136933,7f91c21,PASS
rx_pma_a1,synth_cells,5011,7f91c21,PASS
rx_pma_a1,timed_endpoints,14900,7f91c21,PASS
rx_pma_a1,wire_length_um,185016,7f91c21,PASS
rx_pma_eco,bench_cycles,6042,7f91c21,PASS
rx_pma_eco,bench_throughput_gbps,900.9,7f91c21,PASS
rx_pma_eco,cell_area_um2,1332.44,7f91c21,PASS
rx_pma_eco,core_area_um2,44087.9,7f91c21,PASS
rx_pma_eco,die_area_um2,44570.7,7f91c21,PASS
rx_pma_eco,excepted_endpoints,240,7f91c21,PASS
rx_pma_eco,exceptions,10,7f91c21,PASS
rx_pma_eco,hold_slack_ns,0.008557,7f91c21,PASS
rx_pma_eco,max_delays_ns,10.888,7f91c21,PASS
rx_pma_eco,period_ns,0.888,7f91c21,PASS
rx_pma_eco,power_mw,190.891,7f91c21,PASS
rx_pma_eco,setup_slack_ns,0.118774,7f91c21,PASS
rx_pma_eco,synth_cells,5086,7f91c21,PASS
rx_pma_eco,timed_endpoints,14984,7f91c21,PASS
rx_pma_eco,wire_length_um,192033,7f91c21,PASS
