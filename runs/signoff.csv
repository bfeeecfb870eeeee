name,figure,value,commit,verdict
lane_pair,bench_cycles,6042,e82b842,PASS
lane_pair,bench_throughput_gbps,900.9,e82b842,PASS
lane_pair,cell_area_um2,2332.19,e82b842,PASS
lane_pair,core_area_um2,6339.06,e82b842,PASS
lane_pair,die_area_um2,6530.53,e82b842,PASS
lane_pair,excepted_endpoints,0,e82b842,PASS
lane_pair,exceptions,2,e82b842,PASS
lane_pair,hold_slack_ns,0.009877,e82b842,PASS
lane_pair,period_ns,0.888,e82b842,PASS
lane_pair,power_mw,42.0592,e82b842,PASS
lane_pair,setup_slack_ns,0.0452,e82b842,PASS
lane_pair,synth_cells,13402,e82b842,PASS
lane_pair,timed_endpoints,12048,e82b842,PASS
lane_pair,wire_length_um,104878,e82b842,PASS
reorder_crossbar,bench_cycles,6042,e82b842,PASS
reorder_crossbar,bench_throughput_gbps,900.9,e82b842,PASS
reorder_crossbar,cell_area_um2,3345.51,e82b842,PASS
reorder_crossbar,core_area_um2,6019.73,e82b842,PASS
reorder_crossbar,die_area_um2,6208.46,e82b842,PASS
reorder_crossbar,excepted_endpoints,0,e82b842,PASS
reorder_crossbar,exceptions,2,e82b842,PASS
reorder_crossbar,hold_slack_ns,0.010798,e82b842,PASS
reorder_crossbar,period_ns,0.888,e82b842,PASS
reorder_crossbar,power_mw,13.8923,e82b842,PASS
reorder_crossbar,setup_slack_ns,0.031392,e82b842,PASS
reorder_crossbar,synth_cells,19873,e82b842,PASS
reorder_crossbar,timed_endpoints,10280,e82b842,PASS
reorder_crossbar,wire_length_um,195596,e82b842,PASS
rx_pma,bench_cycles,6042,e82b842,PASS
rx_pma,bench_throughput_gbps,900.9,e82b842,PASS
rx_pma,cell_area_um2,1316.72,e82b842,PASS
rx_pma,core_area_um2,44087.9,e82b842,PASS
rx_pma,die_area_um2,44570.7,e82b842,PASS
rx_pma,excepted_endpoints,236,e82b842,PASS
rx_pma,exceptions,10,e82b842,PASS
rx_pma,hold_slack_ns,0.007534,e82b842,PASS
rx_pma,max_delays_ns,10.888,e82b842,PASS
rx_pma,period_ns,0.888,e82b842,PASS
rx_pma,power_mw,191.753,e82b842,PASS
rx_pma,setup_slack_ns,0.094789,e82b842,PASS
rx_pma,synth_cells,5009,e82b842,PASS
rx_pma,timed_endpoints,14900,e82b842,PASS
rx_pma,wire_length_um,184853,e82b842,PASS
rx_pma_a1,bench_cycles,6042,e82b842,PASS
rx_pma_a1,bench_throughput_gbps,900.9,e82b842,PASS
rx_pma_a1,cell_area_um2,1316.72,e82b842,PASS
rx_pma_a1,core_area_um2,44087.9,e82b842,PASS
rx_pma_a1,die_area_um2,44570.7,e82b842,PASS
rx_pma_a1,excepted_endpoints,236,e82b842,PASS
rx_pma_a1,exceptions,10,e82b842,PASS
rx_pma_a1,hold_slack_ns,0.007507,e82b842,PASS
rx_pma_a1,max_delays_ns,10.888,e82b842,PASS
rx_pma_a1,period_ns,0.888,e82b842,PASS
rx_pma_a1,power_mw,191.753,e82b842,PASS
rx_pma_a1,setup_slack_ns,0.094789,e82b842,PASS
rx_pma_a1,synth_cells,5017,e82b842,PASS
rx_pma_a1,timed_endpoints,14900,e82b842,PASS
rx_pma_a1,wire_length_um,185100,e82b842,PASS
rx_pma_eco,bench_cycles,6042,e82b842,PASS
rx_pma_eco,bench_throughput_gbps,900.9,e82b842,PASS
rx_pma_eco,cell_area_um2,1344.26,e82b842,PASS
rx_pma_eco,core_area_um2,44087.9,e82b842,PASS
rx_pma_eco,die_area_um2,44570.7,e82b842,PASS
rx_pma_eco,excepted_endpoints,240,e82b842,PASS
rx_pma_eco,exceptions,10,e82b842,PASS
rx_pma_eco,hold_slack_ns,0.008534,e82b842,PASS
rx_pma_eco,max_delays_ns,10.888,e82b842,PASS
rx_pma_eco,period_ns,0.888,e82b842,PASS
rx_pma_eco,power_mw,191.805,e82b842,PASS
rx_pma_eco,setup_slack_ns,0.119113,e82b842,PASS
rx_pma_eco,synth_cells,5095,e82b842,PASS
rx_pma_eco,timed_endpoints,14984,e82b842,PASS
rx_pma_eco,wire_length_um,192232,e82b842,PASS
