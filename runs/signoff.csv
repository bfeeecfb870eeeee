name,figure,value,commit,verdict
lane_pair,bench_cycles,5779,b35eca2,PASS
lane_pair,bench_throughput_gbps,850.16,b35eca2,PASS
lane_pair,cell_area_um2,2406.63,b35eca2,PASS
lane_pair,core_area_um2,6339.06,b35eca2,PASS
lane_pair,die_area_um2,6530.53,b35eca2,PASS
lane_pair,excepted_endpoints,0,b35eca2,PASS
lane_pair,exceptions,2,b35eca2,PASS
lane_pair,hold_slack_ns,0.010634,b35eca2,PASS
lane_pair,period_ns,0.941,b35eca2,PASS
lane_pair,power_mw,40.2801,b35eca2,PASS
lane_pair,setup_slack_ns,0.025542,b35eca2,PASS
lane_pair,synth_cells,14230,b35eca2,PASS
lane_pair,timed_endpoints,12048,b35eca2,PASS
lane_pair,wire_length_um,101023,b35eca2,PASS
reorder_crossbar,bench_cycles,5779,b35eca2,PASS
reorder_crossbar,bench_throughput_gbps,850.16,b35eca2,PASS
reorder_crossbar,cell_area_um2,3347.41,b35eca2,PASS
reorder_crossbar,core_area_um2,6019.73,b35eca2,PASS
reorder_crossbar,die_area_um2,6208.46,b35eca2,PASS
reorder_crossbar,excepted_endpoints,0,b35eca2,PASS
reorder_crossbar,exceptions,2,b35eca2,PASS
reorder_crossbar,hold_slack_ns,0.008177,b35eca2,PASS
reorder_crossbar,period_ns,0.941,b35eca2,PASS
reorder_crossbar,power_mw,13.0664,b35eca2,PASS
reorder_crossbar,setup_slack_ns,0.033804,b35eca2,PASS
reorder_crossbar,synth_cells,19886,b35eca2,PASS
reorder_crossbar,timed_endpoints,10280,b35eca2,PASS
reorder_crossbar,wire_length_um,190152,b35eca2,PASS
rx_pma,bench_cycles,5779,b35eca2,PASS
rx_pma,bench_throughput_gbps,850.16,b35eca2,PASS
rx_pma,cell_area_um2,1863.34,b35eca2,PASS
rx_pma,core_area_um2,44087.9,b35eca2,PASS
rx_pma,die_area_um2,44570.7,b35eca2,PASS
rx_pma,excepted_endpoints,236,b35eca2,PASS
rx_pma,exceptions,10,b35eca2,PASS
rx_pma,hold_slack_ns,0.01031,b35eca2,PASS
rx_pma,max_delays_ns,10.941,b35eca2,PASS
rx_pma,period_ns,0.941,b35eca2,PASS
rx_pma,power_mw,185.938,b35eca2,PASS
rx_pma,setup_slack_ns,0.092017,b35eca2,PASS
rx_pma,synth_cells,5001,b35eca2,PASS
rx_pma,timed_endpoints,14900,b35eca2,PASS
rx_pma,wire_length_um,187585,b35eca2,PASS
rx_pma_eco,bench_cycles,5779,b35eca2,PASS
rx_pma_eco,bench_throughput_gbps,850.16,b35eca2,PASS
rx_pma_eco,cell_area_um2,1897.82,b35eca2,PASS
rx_pma_eco,core_area_um2,44087.9,b35eca2,PASS
rx_pma_eco,die_area_um2,44570.7,b35eca2,PASS
rx_pma_eco,excepted_endpoints,240,b35eca2,PASS
rx_pma_eco,exceptions,10,b35eca2,PASS
rx_pma_eco,hold_slack_ns,0.00886,b35eca2,PASS
rx_pma_eco,max_delays_ns,10.941,b35eca2,PASS
rx_pma_eco,period_ns,0.941,b35eca2,PASS
rx_pma_eco,power_mw,185.987,b35eca2,PASS
rx_pma_eco,setup_slack_ns,0.028451,b35eca2,PASS
rx_pma_eco,synth_cells,5072,b35eca2,PASS
rx_pma_eco,timed_endpoints,14984,b35eca2,PASS
rx_pma_eco,wire_length_um,192808,b35eca2,PASS
