Worst paths at sign-off
=======================

These are the 5 worst setup paths at the slow corner (SS) and hold
paths at the fast corner (FF) in func mode of each level, as the last whole
sign-off run of that level timed them on its extracted layout. The data path
runs from the launching clock pin, or from the port with its external delay,
to the endpoint, and its 3 largest stages show where the time goes.
The clock columns give the launching and the capturing clock's arrival.
A partition appears at the top as one cell, whose stage holds its own clock
tree and clock-to-output delay. Shift mode and the typical corner are left
out here. The record is written by ``scripts/path_excerpt.py`` from the runs'
folders, so it can be made again on later runs.

lane_pair
---------

Run folder ``build/signoff/lane_pair``, verdict PASS, on a layout of 16,332 placed cells. Setup slack at SS +25.5 ps, hold slack at FF +10.6 ps.

Setup at SS:

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +25.5
     - ``read_enable[0]``
     - ``g_fifo[1].u_fifo.read_pointer[6]$_DFF_P_``
     - 211.0 / 1114.5
     - 813.4
     - ``input external delay`` 711.0; ``remap1732/Y`` AO32x1_ASAP7_75t_SL 24.2; ``input352/Y`` BUFx12f_ASAP7_75t_SL 22.4
   * - +25.7
     - ``read_enable[0]``
     - ``g_fifo[1].u_fifo.read_pointer[4]$_DFF_P_``
     - 211.0 / 1114.4
     - 812.4
     - ``input external delay`` 711.0; ``remap1706/Y`` AO32x1_ASAP7_75t_SL 23.1; ``input352/Y`` BUFx12f_ASAP7_75t_SL 22.4
   * - +26.2
     - ``read_enable[0]``
     - ``g_fifo[1].u_fifo.read_pointer[1]$_DFF_P_``
     - 211.0 / 1114.4
     - 811.8
     - ``input external delay`` 711.0; ``remap1705/Y`` AO32x1_ASAP7_75t_SL 23.1; ``input352/Y`` BUFx12f_ASAP7_75t_SL 22.4
   * - +26.3
     - ``read_enable[0]``
     - ``g_fifo[1].u_fifo.read_pointer[0]$_DFF_P_``
     - 211.0 / 1114.6
     - 812.7
     - ``input external delay`` 711.0; ``remap1689/Y`` AO32x1_ASAP7_75t_SL 24.0; ``input352/Y`` BUFx12f_ASAP7_75t_SL 22.4
   * - +26.4
     - ``read_enable[0]``
     - ``g_fifo[1].u_fifo.read_pointer[3]$_DFF_P_``
     - 211.0 / 1114.4
     - 811.7
     - ``input external delay`` 711.0; ``remap1691/Y`` AO32x1_ASAP7_75t_SL 22.9; ``input352/Y`` BUFx12f_ASAP7_75t_SL 22.4

Hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +10.6
     - ``read_enable[0]``
     - ``g_fifo[0].u_fifo.u_ram.u_sram``
     - 107.3 / 105.0
     - 66.3
     - ``input external delay`` 40.0; ``rebuffer1830/Y`` BUFx3_ASAP7_75t_SL 12.8; ``input352/Y`` BUFx12f_ASAP7_75t_SL 10.4
   * - +10.8
     - ``read_enable[1]``
     - ``g_fifo[2].u_fifo.u_ram.u_sram``
     - 107.3 / 106.1
     - 67.6
     - ``input external delay`` 40.0; ``rebuffer1106/Y`` BUFx6f_ASAP7_75t_SL 13.4; ``input353/Y`` BUFx6f_ASAP7_75t_SL 10.7
   * - +11.5
     - ``g_serdes[1].u_gearbox.g_slot[4].slot_data[109]$_DFF_P_``
     - ``g_serdes[1].u_gearbox.g_slot[3].slot_data[109]$_DFF_P_``
     - 107.1 / 127.2
     - 34.8
     - ``g_serdes[1].u_gearbox.g_slot[4].slot_data[109]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 34.8; ``g_serdes[1].u_gearbox.g_slot[3].slot_data[109]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.0
   * - +11.7
     - ``lane_ready[0]$_DFF_P_``
     - ``g_fifo[2].u_fifo.level[6]$_DFF_P_``
     - 104.6 / 124.3
     - 31.9
     - ``lane_ready[0]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 31.4; ``g_fifo[2].u_fifo.level[6]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.5
   * - +11.9
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[0]$_DFF_P_``
     - ``g_serdes[0].u_gearbox.g_slot[1].slot_data[0]$_DFF_P_``
     - 105.5 / 128.7
     - 37.2
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[0]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 37.1; ``g_serdes[0].u_gearbox.g_slot[1].slot_data[0]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1

reorder_crossbar
----------------

Run folder ``build/signoff/reorder_crossbar``, verdict PASS, on a layout of 24,230 placed cells. Setup slack at SS +33.8 ps, hold slack at FF +8.2 ps.

Setup at SS:

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +33.8
     - ``ram_rdata[542]``
     - ``lane_in[542]$_DFF_P_``
     - 217.9 / 1126.8
     - 820.2
     - ``input external delay`` 770.0; ``input667/Y`` BUFx3_ASAP7_75t_L 31.4; ``ram_rdata[542]`` 17.4
   * - +35.8
     - ``ram_rdata[313]``
     - ``lane_in[313]$_DFF_P_``
     - 217.9 / 1127.6
     - 820.0
     - ``input external delay`` 770.0; ``input413/Y`` BUFx3_ASAP7_75t_L 29.0; ``ram_rdata[313]`` 20.4
   * - +36.8
     - ``ram_rdata[292]``
     - ``lane_in[292]$_DFF_P_``
     - 217.9 / 1127.2
     - 818.7
     - ``input external delay`` 770.0; ``input389/Y`` BUFx3_ASAP7_75t_R 33.1; ``ram_rdata[292]`` 15.4
   * - +37.0
     - ``ram_rdata[563]``
     - ``lane_in[563]$_DFF_P_``
     - 217.9 / 1126.3
     - 818.0
     - ``input external delay`` 770.0; ``input690/Y`` BUFx3_ASAP7_75t_L 27.8; ``ram_rdata[563]`` 19.8
   * - +37.9
     - ``ram_rdata[364]``
     - ``lane_in[364]$_DFF_P_``
     - 217.9 / 1128.3
     - 812.5
     - ``input external delay`` 770.0; ``input469/Y`` BUFx6f_ASAP7_75t_R 30.9; ``lane_in[364]$_DFF_P_/D`` SDFHx1_ASAP7_75t_L 7.4

Hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +8.2
     - ``xbar_data[73]$_DFF_P_``
     - ``xbar_data[72]$_DFF_P_``
     - 111.5 / 129.5
     - 29.2
     - ``xbar_data[73]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.1; ``xbar_data[72]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +8.8
     - ``xbar_data[411]$_DFF_P_``
     - ``xbar_data[311]$_DFF_P_``
     - 110.4 / 129.3
     - 30.5
     - ``xbar_data[411]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 30.4; ``xbar_data[311]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.2
   * - +8.9
     - ``xbar_data[68]$_DFF_P_``
     - ``xbar_data[67]$_DFF_P_``
     - 111.5 / 129.5
     - 29.8
     - ``xbar_data[68]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.7; ``xbar_data[67]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.2
   * - +9.1
     - ``xbar_data[296]$_DFF_P_``
     - ``u_lane_map.map_error[2]$_SDFF_PP0_``
     - 108.0 / 128.5
     - 28.8
     - ``xbar_data[296]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.7; ``u_lane_map.map_error[2]$_SDFF_PP0_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.4
     - ``xbar_data[293]$_DFF_P_``
     - ``xbar_data[268]$_DFF_P_``
     - 108.1 / 128.5
     - 29.0
     - ``xbar_data[293]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.9; ``xbar_data[268]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1

rx_pma
------

Run folder ``build/signoff/rx_pma``, verdict PASS, on a layout of 15,730 placed cells. Setup slack at SS +92.0 ps, hold slack at FF +10.3 ps.

Setup at SS:

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +92.0
     - ``u_crossbar``
     - ``scan_out[69]``
     - 164.6 / 1277.4
     - 520.8
     - ``u_crossbar/scan_out[5]`` reorder_crossbar 357.5; ``wire12503/Y`` BUFx6f_ASAP7_75t_R 51.1; ``rebuffer6322/Y`` BUFx12f_ASAP7_75t_R 31.0
   * - +99.3
     - ``u_pair_0``
     - ``scan_out[7]``
     - 116.7 / 1277.4
     - 561.4
     - ``u_pair_0/scan_out[7]`` lane_pair 365.5; ``wire12494/Y`` BUFx5_ASAP7_75t_R 60.9; ``rebuffer7425/Y`` BUFx3_ASAP7_75t_R 51.8
   * - +104.8
     - ``u_crossbar``
     - ``scan_out[75]``
     - 164.6 / 1277.4
     - 508.0
     - ``u_crossbar/scan_out[11]`` reorder_crossbar 357.8; ``wire12501/Y`` BUFx6f_ASAP7_75t_R 52.1; ``output2080/Y`` BUFx6f_ASAP7_75t_R 35.8
   * - +108.3
     - ``u_crossbar``
     - ``scan_out[65]``
     - 164.6 / 1277.4
     - 504.5
     - ``u_crossbar/scan_out[1]`` reorder_crossbar 358.0; ``wire12502/Y`` BUFx6f_ASAP7_75t_R 53.1; ``output2069/Y`` BUFx6f_ASAP7_75t_R 34.4
   * - +110.3
     - ``u_pair_1``
     - ``scan_out[23]``
     - 110.1 / 1277.4
     - 556.9
     - ``u_pair_1/scan_out[7]`` lane_pair 366.5; ``wire12496/Y`` BUFx5_ASAP7_75t_R 61.0; ``rebuffer7423/Y`` BUFx6f_ASAP7_75t_R 38.3

Hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +10.3
     - ``u_register_port.u_config_crossing.snapshot_error[9]$_DFFE_PP_``
     - ``u_read_control.error_flags[9]$_DFF_P_``
     - 182.4 / 212.0
     - 28.7
     - ``u_register_port.u_config_crossing.snapshot_error[9]$_DFFE_PP_/QN`` SDFHx1_ASAP7_75t_L 28.6; ``u_read_control.error_flags[9]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.3
     - ``u_read_control.error_flags[16]$_DFF_P_``
     - ``u_register_port.u_config_crossing.snapshot_error[18]$_DFFE_PP_``
     - 185.1 / 214.3
     - 28.6
     - ``u_read_control.error_flags[16]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.6; ``u_register_port.u_config_crossing.snapshot_error[18]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.4
     - ``u_read_control.error_flags[13]$_DFF_P_``
     - ``u_read_control.error_flags[27]$_DFF_P_``
     - 184.2 / 213.3
     - 28.4
     - ``u_read_control.error_flags[13]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.3; ``u_read_control.error_flags[27]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.5
     - ``u_edge_in.staged_data[767]$_DFF_P_``
     - ``u_edge_in.staged_data[766]$_DFF_P_``
     - 178.3 / 207.4
     - 28.5
     - ``u_edge_in.staged_data[767]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.4; ``u_edge_in.staged_data[766]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.8
     - ``u_edge_in.staged_data[1009]$_DFF_P_``
     - ``u_edge_in.staged_data[1014]$_DFF_P_``
     - 179.9 / 208.2
     - 28.1
     - ``u_edge_in.staged_data[1009]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.1; ``u_edge_in.staged_data[1014]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1

rx_pma_eco
----------

Run folder ``build/signoff/rx_pma_eco``, verdict PASS, on a layout of 16,012 placed cells. Setup slack at SS +28.5 ps, hold slack at FF +8.9 ps.

Setup at SS:

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +28.5
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[0].u_sequencer.deskew_restart$_DFF_P_``
     - 165.2 / 1239.7
     - 1012.0
     - ``u_crossbar/map_error[3]`` reorder_crossbar 326.7; ``u_read_control.u_port_groups/_094_/Y`` AO221x2_ASAP7_75t_L 74.1; ``load_slew13492/Y`` BUFx3_ASAP7_75t_R 65.1
   * - +28.5
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[3].u_sequencer.deskew_restart$_DFF_P_``
     - 165.2 / 1239.7
     - 1012.1
     - ``u_crossbar/map_error[1]`` reorder_crossbar 323.1; ``u_read_control.u_port_groups/_098_/Y`` AO221x2_ASAP7_75t_SL 65.5; ``u_read_control.u_port_groups/_099_/Y`` AO221x2_ASAP7_75t_SL 63.0
   * - +31.6
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[3].u_sequencer.running$_DFF_P_``
     - 165.2 / 1239.6
     - 1002.1
     - ``u_crossbar/map_error[1]`` reorder_crossbar 323.1; ``u_read_control.u_port_groups/_098_/Y`` AO221x2_ASAP7_75t_SL 65.5; ``u_read_control.u_port_groups/_099_/Y`` AO221x2_ASAP7_75t_SL 63.0
   * - +33.6
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[0].u_sequencer.running$_DFF_P_``
     - 165.2 / 1240.9
     - 1001.3
     - ``u_crossbar/map_error[3]`` reorder_crossbar 326.7; ``u_read_control.u_port_groups/_094_/Y`` AO221x2_ASAP7_75t_L 74.1; ``load_slew13492/Y`` BUFx3_ASAP7_75t_R 65.1
   * - +35.4
     - ``u_pair_3``
     - ``u_pair_0``
     - 112.5 / 1041.7
     - 913.6
     - ``u_pair_3/lane_ready[0]`` lane_pair 307.4; ``u_read_control.u_port_groups/_040_/Y`` AO32x2_ASAP7_75t_L 53.8; ``u_read_control.u_port_groups/_042_/Y`` OA211x2_ASAP7_75t_SL 53.1

Hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +8.9
     - ``u_register_port.u_config_crossing.clear_error_held$_DFFE_PP_``
     - ``u_register_port.u_config_crossing.clear_stall_held$_DFFE_PP_``
     - 186.9 / 215.3
     - 31.7
     - ``u_register_port.u_config_crossing.clear_error_held$_DFFE_PP_/QN`` SDFHx1_ASAP7_75t_L 31.4; ``u_register_port.u_config_crossing.clear_stall_held$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_L 0.3
   * - +10.2
     - ``u_register_port.u_config_crossing.clear_stall_held$_DFFE_PP_``
     - ``u_register_port.u_config_crossing.snapshot_group[0]$_DFFE_PP_``
     - 187.2 / 214.9
     - 31.7
     - ``u_register_port.u_config_crossing.clear_stall_held$_DFFE_PP_/QN`` SDFHx1_ASAP7_75t_L 31.4; ``u_register_port.u_config_crossing.snapshot_group[0]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_L 0.2
   * - +10.3
     - ``u_register_port.u_config_crossing.snapshot_lock[10]$_DFFE_PP_``
     - ``u_register_port.u_config_crossing.snapshot_lock[7]$_DFFE_PP_``
     - 185.8 / 215.4
     - 29.2
     - ``u_register_port.u_config_crossing.snapshot_lock[10]$_DFFE_PP_/QN`` SDFHx1_ASAP7_75t_L 29.1; ``u_register_port.u_config_crossing.snapshot_lock[7]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.5
     - ``u_edge_in.staged_data[767]$_DFF_P_``
     - ``u_edge_in.staged_data[766]$_DFF_P_``
     - 180.1 / 209.4
     - 28.5
     - ``u_edge_in.staged_data[767]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.4; ``u_edge_in.staged_data[766]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.5
     - ``u_read_control.error_flags[13]$_DFF_P_``
     - ``u_read_control.error_flags[27]$_DFF_P_``
     - 187.1 / 216.4
     - 28.6
     - ``u_read_control.error_flags[13]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.5; ``u_read_control.error_flags[27]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
