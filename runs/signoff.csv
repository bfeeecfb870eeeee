name,figure,value
lane_pair,bench_cycles,6042
lane_pair,bench_throughput_gbps,900.9
lane_pair,cell_area_um2,2332.19
lane_pair,core_area_um2,6339.06
lane_pair,die_area_um2,6530.53
lane_pair,excepted_endpoints,0
lane_pair,exceptions,2
lane_pair,hold_slack_ns,0.009877
lane_pair,period_ns,0.888
lane_pair,power_mw,42.0592
lane_pair,setup_slack_ns,0.0452
lane_pair,synth_cells,13402
lane_pair,timed_endpoints,12048
lane_pair,wire_length_um,104878
reorder_crossbar,bench_cycles,6042
reorder_crossbar,bench_throughput_gbps,900.9
reorder_crossbar,cell_area_um2,3345.51
reorder_crossbar,core_area_um2,6019.73
reorder_crossbar,die_area_um2,6208.46
reorder_crossbar,excepted_endpoints,0
reorder_crossbar,exceptions,2
reorder_crossbar,hold_slack_ns,0.010798
reorder_crossbar,period_ns,0.888
reorder_crossbar,power_mw,13.8923
reorder_crossbar,setup_slack_ns,0.031392
reorder_crossbar,synth_cells,19873
reorder_crossbar,timed_endpoints,10280
reorder_crossbar,wire_length_um,195596
rx_pma,bench_cycles,6042
rx_pma,bench_throughput_gbps,900.9
rx_pma,cell_area_um2,1316.72
rx_pma,core_area_um2,44087.9
rx_pma,die_area_um2,44570.7
rx_pma,excepted_endpoints,236
rx_pma,exceptions,10
rx_pma,hold_slack_ns,0.007534
rx_pma,max_delays_ns,10.888
rx_pma,period_ns,0.888
rx_pma,power_mw,191.753
rx_pma,setup_slack_ns,0.094789
rx_pma,synth_cells,5009
rx_pma,timed_endpoints,14900
rx_pma,wire_length_um,184853
rx_pma_a1,bench_cycles,6042
rx_pma_a1,bench_throughput_gbps,900.9
rx_pma_a1,cell_area_um2,1316.72
rx_pma_a1,core_area_um2,44087.9
rx_pma_a1,die_area_um2,44570.7
rx_pma_a1,excepted_endpoints,236
rx_pma_a1,exceptions,10
rx_pma_a1,hold_slack_ns,0.007507
rx_pma_a1,max_delays_ns,10.888
rx_pma_a1,period_ns,0.888
rx_pma_a1,power_mw,191.753
rx_pma_a1,setup_slack_ns,0.094789
rx_pma_a1,synth_cells,5017
rx_pma_a1,timed_endpoints,14900
rx_pma_a1,wire_length_um,185100
rx_pma_eco,bench_cycles,6042
rx_pma_eco,bench_throughput_gbps,900.9
rx_pma_eco,cell_area_um2,1344.26
rx_pma_eco,core_area_um2,44087.9
rx_pma_eco,die_area_um2,44570.7
rx_pma_eco,excepted_endpoints,240
rx_pma_eco,exceptions,10
rx_pma_eco,hold_slack_ns,0.008534
rx_pma_eco,max_delays_ns,10.888
rx_pma_eco,period_ns,0.888
rx_pma_eco,power_mw,191.805
rx_pma_eco,setup_slack_ns,0.119113
rx_pma_eco,synth_cells,5095
rx_pma_eco,timed_endpoints,14984
rx_pma_eco,wire_length_um,192232
