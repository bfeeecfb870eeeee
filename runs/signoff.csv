name,figure,value
lane_pair,bench_cycles,5779
lane_pair,bench_throughput_gbps,850.16
lane_pair,cell_area_um2,2406.63
lane_pair,core_area_um2,6339.06
lane_pair,die_area_um2,6530.53
lane_pair,excepted_endpoints,0
lane_pair,exceptions,2
lane_pair,hold_slack_ns,0.010634
lane_pair,period_ns,0.941
lane_pair,power_mw,40.2801
lane_pair,setup_slack_ns,0.025542
lane_pair,synth_cells,14230
lane_pair,timed_endpoints,12048
lane_pair,wire_length_um,101023
reorder_crossbar,bench_cycles,5779
reorder_crossbar,bench_throughput_gbps,850.16
reorder_crossbar,cell_area_um2,3347.41
reorder_crossbar,core_area_um2,6019.73
reorder_crossbar,die_area_um2,6208.46
reorder_crossbar,excepted_endpoints,0
reorder_crossbar,exceptions,2
reorder_crossbar,hold_slack_ns,0.008177
reorder_crossbar,period_ns,0.941
reorder_crossbar,power_mw,13.0664
reorder_crossbar,setup_slack_ns,0.033804
reorder_crossbar,synth_cells,19886
reorder_crossbar,timed_endpoints,10280
reorder_crossbar,wire_length_um,190152
rx_pma,bench_cycles,5779
rx_pma,bench_throughput_gbps,850.16
rx_pma,cell_area_um2,1863.34
rx_pma,core_area_um2,44087.9
rx_pma,die_area_um2,44570.7
rx_pma,excepted_endpoints,236
rx_pma,exceptions,10
rx_pma,hold_slack_ns,0.01031
rx_pma,max_delays_ns,10.941
rx_pma,period_ns,0.941
rx_pma,power_mw,185.938
rx_pma,setup_slack_ns,0.092017
rx_pma,synth_cells,5001
rx_pma,timed_endpoints,14900
rx_pma,wire_length_um,187585
rx_pma_eco,bench_cycles,5779
rx_pma_eco,bench_throughput_gbps,850.16
rx_pma_eco,cell_area_um2,1897.82
rx_pma_eco,core_area_um2,44087.9
rx_pma_eco,die_area_um2,44570.7
rx_pma_eco,excepted_endpoints,240
rx_pma_eco,exceptions,10
rx_pma_eco,hold_slack_ns,0.00886
rx_pma_eco,max_delays_ns,10.941
rx_pma_eco,period_ns,0.941
rx_pma_eco,power_mw,185.987
rx_pma_eco,setup_slack_ns,0.028451
rx_pma_eco,synth_cells,5072
rx_pma_eco,timed_endpoints,14984
rx_pma_eco,wire_length_um,192808
