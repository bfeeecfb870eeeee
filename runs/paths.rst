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

The runs below signed off the layouts of commit 3c5e036.

lane_pair
---------

Run folder ``build/signoff/lane_pair``, verdict PASS, on a layout of 15,611 placed cells. Setup slack at SS +49.1 ps, hold slack at FF +11.2 ps.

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
   * - +49.1
     - ``g_pcs[0].u_lock.state[1]$_SDFFE_PP0P_``
     - ``lock[0]``
     - 191.2 / 1085.3
     - 115.0
     - ``g_pcs[0].u_lock.state[1]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 63.3; ``output719/Y`` BUFx6f_ASAP7_75t_SL 28.5; ``_13290_/Y`` INVx2_ASAP7_75t_SL 22.1
   * - +49.3
     - ``g_pcs[1].u_lock.state[1]$_SDFFE_PP0P_``
     - ``lock[1]``
     - 180.2 / 1085.3
     - 125.8
     - ``g_pcs[1].u_lock.state[1]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 60.7; ``output720/Y`` BUFx3_ASAP7_75t_SL 31.2; ``hold2039/Y`` HB1xp67_ASAP7_75t_L 23.6
   * - +50.0
     - ``g_pcs[0].u_lock.lane_number[2]$_SDFFE_PP0P_``
     - ``lane_number[2]``
     - 191.2 / 1085.3
     - 114.1
     - ``g_pcs[0].u_lock.lane_number[2]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 63.2; ``output699/Y`` BUFx6f_ASAP7_75t_SL 27.6; ``_13310_/Y`` INVx2_ASAP7_75t_SL 20.9
   * - +50.7
     - ``gearbox_overflow[0]$_SDFF_PP0_``
     - ``gearbox_overflow[0]``
     - 180.2 / 1085.3
     - 124.4
     - ``gearbox_overflow[0]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 56.0; ``output675/Y`` BUFx3_ASAP7_75t_SL 31.0; ``hold2040/Y`` HB1xp67_ASAP7_75t_SL 21.4
   * - +51.4
     - ``fifo_overflow[1]$_SDFF_PP0_``
     - ``fifo_overflow[1]``
     - 180.2 / 1085.3
     - 123.7
     - ``fifo_overflow[1]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 61.4; ``output674/Y`` BUFx3_ASAP7_75t_SL 31.0; ``hold2042/Y`` HB1xp67_ASAP7_75t_SL 20.1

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
   * - +11.2
     - ``g_serdes[0].u_gearbox.g_slot[3].slot_data[100]$_DFF_P_``
     - ``g_serdes[0].u_gearbox.g_slot[1].slot_data[100]$_DFF_P_``
     - 103.5 / 126.5
     - 37.2
     - ``g_serdes[0].u_gearbox.g_slot[3].slot_data[100]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 37.1; ``g_serdes[0].u_gearbox.g_slot[1].slot_data[100]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +11.6
     - ``g_serdes[1].u_gearbox.g_slot[3].slot_data[119]$_DFF_P_``
     - ``g_serdes[1].u_gearbox.g_slot[4].slot_data[119]$_DFF_P_``
     - 102.2 / 124.1
     - 36.8
     - ``g_serdes[1].u_gearbox.g_slot[3].slot_data[119]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 36.6; ``g_serdes[1].u_gearbox.g_slot[4].slot_data[119]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +11.9
     - ``g_serdes[0].u_gearbox.g_slot[3].slot_data[111]$_DFF_P_``
     - ``g_serdes[0].u_gearbox.g_slot[1].slot_data[111]$_DFF_P_``
     - 102.8 / 125.3
     - 37.3
     - ``g_serdes[0].u_gearbox.g_slot[3].slot_data[111]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 37.1; ``g_serdes[0].u_gearbox.g_slot[1].slot_data[111]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +11.9
     - ``g_serdes[1].u_gearbox.g_slot[1].slot_data[119]$_DFF_P_``
     - ``g_serdes[1].u_gearbox.g_slot[0].slot_data[122]$_DFF_P_``
     - 103.2 / 125.7
     - 37.2
     - ``g_serdes[1].u_gearbox.g_slot[1].slot_data[119]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 37.1; ``g_serdes[1].u_gearbox.g_slot[0].slot_data[122]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +12.0
     - ``g_serdes[1].u_gearbox.g_slot[1].slot_data[120]$_DFF_P_``
     - ``g_serdes[1].u_gearbox.g_slot[0].slot_data[120]$_DFF_P_``
     - 103.0 / 125.2
     - 37.3
     - ``g_serdes[1].u_gearbox.g_slot[1].slot_data[120]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 37.3; ``g_serdes[1].u_gearbox.g_slot[0].slot_data[120]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1

reorder_crossbar
----------------

Run folder ``build/signoff/reorder_crossbar``, verdict PASS, on a layout of 24,486 placed cells. Setup slack at SS +23.0 ps, hold slack at FF +9.2 ps.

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
   * - +23.0
     - ``u_lane_map.map_error[0]$_SDFF_PP0_``
     - ``map_error[0]``
     - 169.5 / 1052.1
     - 99.6
     - ``u_lane_map.map_error[0]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 63.6; ``output989/Y`` BUFx6f_ASAP7_75t_SL 23.1; ``rebuffer4460/Y`` INVx2_ASAP7_75t_SL 12.2
   * - +23.7
     - ``u_lane_map.map_error[6]$_SDFF_PP0_``
     - ``map_error[6]``
     - 168.9 / 1052.1
     - 99.4
     - ``u_lane_map.map_error[6]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 63.4; ``output995/Y`` BUFx6f_ASAP7_75t_SL 23.1; ``_19083_/Y`` INVx2_ASAP7_75t_SL 12.2
   * - +24.0
     - ``u_lane_map.map_error[7]$_SDFF_PP0_``
     - ``map_error[7]``
     - 168.9 / 1052.1
     - 99.2
     - ``u_lane_map.map_error[7]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 63.2; ``output996/Y`` BUFx6f_ASAP7_75t_SL 23.0; ``_19084_/Y`` INVx2_ASAP7_75t_SL 12.2
   * - +25.3
     - ``u_lane_map.map_error[2]$_SDFF_PP0_``
     - ``map_error[2]``
     - 167.4 / 1052.1
     - 99.4
     - ``u_lane_map.map_error[2]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 63.2; ``output991/Y`` BUFx6f_ASAP7_75t_SL 23.4; ``_19079_/Y`` INVx2_ASAP7_75t_SL 12.3
   * - +25.6
     - ``u_lane_map.map_error[1]$_SDFF_PP0_``
     - ``map_error[1]``
     - 167.2 / 1052.1
     - 99.3
     - ``u_lane_map.map_error[1]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 63.2; ``output990/Y`` BUFx6f_ASAP7_75t_SL 23.0; ``_19078_/Y`` INVx2_ASAP7_75t_SL 12.2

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
   * - +9.2
     - ``xbar_data[99]$_DFF_P_``
     - ``xbar_data[74]$_DFF_P_``
     - 85.2 / 101.6
     - 29.2
     - ``xbar_data[99]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.2; ``xbar_data[74]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.2
     - ``xbar_data[451]$_DFF_P_``
     - ``u_lane_map.select_high[74]$_DFF_P_``
     - 82.0 / 99.4
     - 31.2
     - ``xbar_data[451]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 31.0; ``u_lane_map.select_high[74]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.2
   * - +10.2
     - ``xbar_data[124]$_DFF_P_``
     - ``u_lane_map.map_error[0]$_SDFF_PP0_``
     - 85.2 / 101.6
     - 30.2
     - ``xbar_data[124]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 30.0; ``u_lane_map.map_error[0]$_SDFF_PP0_/SI`` SDFHx1_ASAP7_75t_L 0.2
   * - +10.2
     - ``xbar_data[525]$_DFF_P_``
     - ``u_lane_map.lane_number_reg[90]$_DFF_P_``
     - 83.8 / 98.6
     - 28.6
     - ``xbar_data[525]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.5; ``u_lane_map.lane_number_reg[90]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.5
     - ``xbar_data[723]$_DFF_P_``
     - ``xbar_data[698]$_DFF_P_``
     - 85.0 / 101.4
     - 30.2
     - ``xbar_data[723]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 30.2; ``xbar_data[698]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1

rx_pma
------

Run folder ``build/signoff/rx_pma``, verdict PASS, on a layout of 9,069 placed cells. Setup slack at SS +136.9 ps, hold slack at FF +9.9 ps.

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
   * - +136.9
     - ``scan_in[47]``
     - ``u_pair_2``
     - 303.0 / 985.0
     - 535.6
     - ``input external delay`` 444.0; ``input88/Y`` BUFx2_ASAP7_75t_R 76.7; ``scan_in[47]`` 13.6
   * - +137.6
     - ``scan_in[46]``
     - ``u_pair_2``
     - 303.0 / 985.0
     - 489.6
     - ``input external delay`` 444.0; ``input87/Y`` BUFx2_ASAP7_75t_SL 33.2; ``scan_in[46]`` 11.7
   * - +139.6
     - ``scan_in[30]``
     - ``u_pair_1``
     - 303.0 / 985.0
     - 487.5
     - ``input external delay`` 444.0; ``input70/Y`` BUFx2_ASAP7_75t_SL 32.7; ``scan_in[30]`` 10.0
   * - +139.8
     - ``scan_in[31]``
     - ``u_pair_1``
     - 303.0 / 985.0
     - 532.4
     - ``input external delay`` 444.0; ``input71/Y`` BUFx2_ASAP7_75t_R 75.6; ``scan_in[31]`` 11.4
   * - +141.1
     - ``scan_in[79]``
     - ``u_edge_out.pcs_data[454]$_DFF_P_``
     - 303.0 / 1147.6
     - 634.2
     - ``input external delay`` 444.0; ``input123/Y`` HB1xp67_ASAP7_75t_R 135.1; ``scan_in[79]`` 48.0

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
   * - +9.9
     - ``u_edge_in.staged_data[555]$_DFF_P_``
     - ``u_edge_out.pcs_data[790]$_DFF_P_``
     - 163.9 / 189.8
     - 35.5
     - ``u_edge_in.staged_data[555]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 34.9; ``u_edge_out.pcs_data[790]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.6
   * - +10.5
     - ``u_read_control.g_sequencer[0].u_sequencer.count[6]$_DFF_P_``
     - ``u_read_control.g_sequencer[0].u_sequencer.count[5]$_DFF_P_``
     - 174.9 / 202.6
     - 28.5
     - ``u_read_control.g_sequencer[0].u_sequencer.count[6]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.4; ``u_read_control.g_sequencer[0].u_sequencer.count[5]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.6
     - ``u_edge_out.pcs_data[27]$_DFF_P_``
     - ``u_edge_out.pcs_data[35]$_DFF_P_``
     - 165.0 / 188.7
     - 31.2
     - ``u_edge_out.pcs_data[27]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 31.0; ``u_edge_out.pcs_data[35]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.6
     - ``u_edge_in.staged_data[455]$_DFF_P_``
     - ``u_edge_in.staged_data[464]$_DFF_P_``
     - 163.5 / 189.6
     - 29.2
     - ``u_edge_in.staged_data[455]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.1; ``u_edge_in.staged_data[464]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.8
     - ``u_edge_in.staged_data[476]$_DFF_P_``
     - ``u_edge_in.staged_data[482]$_DFF_P_``
     - 164.1 / 190.0
     - 29.1
     - ``u_edge_in.staged_data[476]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.9; ``u_edge_in.staged_data[482]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1

rx_pma_eco
----------

Run folder ``build/signoff/rx_pma_eco``, verdict PASS, on a layout of 9,245 placed cells. Setup slack at SS +118.8 ps, hold slack at FF +8.6 ps.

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
   * - +118.8
     - ``u_read_control.group_bits[1]$_DFF_P_``
     - ``u_pair_0``
     - 319.7 / 984.0
     - 463.1
     - ``u_read_control.group_bits[1]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 159.3; ``u_read_control.u_port_groups/_040_/Y`` AO32x2_ASAP7_75t_SL 92.1; ``u_read_control.u_port_groups/_041_/Y`` OA211x2_ASAP7_75t_SL 83.5
   * - +119.1
     - ``u_read_control.group_bits[1]$_DFF_P_``
     - ``u_pair_0``
     - 319.7 / 984.0
     - 492.2
     - ``u_read_control.group_bits[1]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 159.3; ``u_read_control.u_port_groups/_040_/Y`` AO32x2_ASAP7_75t_SL 92.1; ``u_read_control.u_port_groups/_042_/Y`` OA211x2_ASAP7_75t_SL 80.2
   * - +127.0
     - ``scan_in[79]``
     - ``u_edge_out.pcs_data[454]$_DFF_P_``
     - 305.1 / 1149.3
     - 647.3
     - ``input external delay`` 444.0; ``input123/Y`` HB1xp67_ASAP7_75t_R 141.3; ``scan_in[79]`` 54.8
   * - +132.7
     - ``u_pair_0``
     - ``u_read_control.g_sequencer[6].u_sequencer.count[5]$_DFF_P_``
     - 111.5 / 1159.8
     - 867.0
     - ``u_pair_0/lock[4]`` lane_pair 290.0; ``_08042_/Y`` AND4x1_ASAP7_75t_SL 100.1; ``eco_07948_/Y`` OR4x2_ASAP7_75t_SL 94.4
   * - +133.2
     - ``u_pair_0``
     - ``u_read_control.g_sequencer[6].u_sequencer.deskew_restart$_DFF_P_``
     - 111.5 / 1156.9
     - 867.9
     - ``u_pair_0/lock[4]`` lane_pair 290.0; ``_08042_/Y`` AND4x1_ASAP7_75t_SL 100.1; ``eco_07948_/Y`` OR4x2_ASAP7_75t_SL 94.4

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
   * - +8.6
     - ``u_register_port.u_config_crossing.snapshot_stall[6]$_DFFE_PP_``
     - ``u_register_port.u_config_crossing.snapshot_stall[7]$_DFFE_PP_``
     - 177.0 / 206.6
     - 35.5
     - ``u_register_port.u_config_crossing.snapshot_stall[6]$_DFFE_PP_/QN`` SDFHx1_ASAP7_75t_L 35.0; ``u_register_port.u_config_crossing.snapshot_stall[7]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_L 0.5
   * - +9.5
     - ``u_register_port.u_config_crossing.snapshot_error[15]$_DFFE_PP_``
     - ``u_register_port.u_config_crossing.snapshot_error[19]$_DFFE_PP_``
     - 174.5 / 202.8
     - 28.7
     - ``u_register_port.u_config_crossing.snapshot_error[15]$_DFFE_PP_/QN`` SDFHx1_ASAP7_75t_L 28.6; ``u_register_port.u_config_crossing.snapshot_error[19]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.5
     - ``scan_in[77]``
     - ``pair_rst_n[0]$_DFF_P_``
     - 166.7 / 206.0
     - 62.2
     - ``hold7292/Y`` HB4xp67_ASAP7_75t_L 32.9; ``hold7877/Y`` HB1xp67_ASAP7_75t_R 14.4; ``input121/Y`` BUFx2_ASAP7_75t_R 13.5
   * - +9.6
     - ``u_edge_in.staged_data[555]$_DFF_P_``
     - ``u_edge_out.pcs_data[790]$_DFF_P_``
     - 164.9 / 191.2
     - 35.6
     - ``u_edge_in.staged_data[555]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 34.9; ``u_edge_out.pcs_data[790]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.6
   * - +9.8
     - ``u_read_control.error_flags[18]$_DFF_P_``
     - ``u_read_control.error_flags[16]$_DFF_P_``
     - 175.1 / 202.9
     - 28.4
     - ``u_read_control.error_flags[18]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.4; ``u_read_control.error_flags[16]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1

rx_pma_a1
---------

Run folder ``build/signoff/rx_pma_a1``, verdict PASS, on a layout of 9,069 placed cells. Setup slack at SS +136.9 ps, hold slack at FF +9.9 ps.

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
   * - +136.9
     - ``scan_in[47]``
     - ``u_pair_2``
     - 303.0 / 985.0
     - 535.5
     - ``input external delay`` 444.0; ``input88/Y`` BUFx2_ASAP7_75t_R 76.7; ``scan_in[47]`` 13.6
   * - +137.7
     - ``scan_in[46]``
     - ``u_pair_2``
     - 303.0 / 985.0
     - 489.6
     - ``input external delay`` 444.0; ``input87/Y`` BUFx2_ASAP7_75t_SL 33.2; ``scan_in[46]`` 11.7
   * - +139.6
     - ``scan_in[30]``
     - ``u_pair_1``
     - 303.0 / 985.0
     - 487.4
     - ``input external delay`` 444.0; ``input70/Y`` BUFx2_ASAP7_75t_SL 32.7; ``scan_in[30]`` 10.0
   * - +139.8
     - ``scan_in[31]``
     - ``u_pair_1``
     - 303.0 / 985.0
     - 532.4
     - ``input external delay`` 444.0; ``input71/Y`` BUFx2_ASAP7_75t_R 75.6; ``scan_in[31]`` 11.4
   * - +141.1
     - ``scan_in[79]``
     - ``u_edge_out.pcs_data[454]$_DFF_P_``
     - 303.0 / 1147.6
     - 634.1
     - ``input external delay`` 444.0; ``input123/Y`` HB1xp67_ASAP7_75t_R 135.1; ``scan_in[79]`` 48.0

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
   * - +9.9
     - ``u_edge_in.staged_data[555]$_DFF_P_``
     - ``u_edge_out.pcs_data[790]$_DFF_P_``
     - 163.9 / 189.8
     - 35.5
     - ``u_edge_in.staged_data[555]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 34.9; ``u_edge_out.pcs_data[790]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.6
   * - +10.5
     - ``u_read_control.g_sequencer[0].u_sequencer.count[6]$_DFF_P_``
     - ``u_read_control.g_sequencer[0].u_sequencer.count[5]$_DFF_P_``
     - 174.9 / 202.6
     - 28.5
     - ``u_read_control.g_sequencer[0].u_sequencer.count[6]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.4; ``u_read_control.g_sequencer[0].u_sequencer.count[5]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.6
     - ``u_edge_out.pcs_data[27]$_DFF_P_``
     - ``u_edge_out.pcs_data[35]$_DFF_P_``
     - 165.0 / 188.7
     - 31.2
     - ``u_edge_out.pcs_data[27]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 31.0; ``u_edge_out.pcs_data[35]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.6
     - ``u_edge_in.staged_data[455]$_DFF_P_``
     - ``u_edge_in.staged_data[464]$_DFF_P_``
     - 163.5 / 189.6
     - 29.2
     - ``u_edge_in.staged_data[455]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.1; ``u_edge_in.staged_data[464]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.8
     - ``u_edge_in.staged_data[476]$_DFF_P_``
     - ``u_edge_in.staged_data[482]$_DFF_P_``
     - 164.1 / 190.0
     - 29.1
     - ``u_edge_in.staged_data[476]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.9; ``u_edge_in.staged_data[482]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1

Flat timing
-----------

The top timed flat with its partitions on the same layouts, by the project's
own checks: flat timing with every coupling capacitance counted once, and the
crosstalk bound, which counts it twice for setup at SS and leaves it out for
hold at FF. Their reports name each partition's cells by instance.

Base, setup at SS, every coupling counted once (flat timing):

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +74.7
     - ``u_pair_2/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_``
     - ``u_pair_2/g_pcs[0].u_lock.g_search.search_match[15]$_DFF_P_``
     - 292.9 / 1134.4
     - 723.1
     - ``u_pair_2/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 81.9; ``u_pair_2/_15481_/Y`` AO32x1_ASAP7_75t_R 77.7; ``u_pair_2/_15528_/Y`` AO32x1_ASAP7_75t_R 76.2
   * - +74.7
     - ``u_pair_1/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_``
     - ``u_pair_1/g_pcs[0].u_lock.g_search.search_match[15]$_DFF_P_``
     - 293.5 / 1135.2
     - 723.1
     - ``u_pair_1/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 81.9; ``u_pair_1/_15481_/Y`` AO32x1_ASAP7_75t_R 77.7; ``u_pair_1/_15528_/Y`` AO32x1_ASAP7_75t_R 76.2
   * - +74.7
     - ``u_pair_3/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_``
     - ``u_pair_3/g_pcs[0].u_lock.g_search.search_match[15]$_DFF_P_``
     - 287.0 / 1129.3
     - 723.1
     - ``u_pair_3/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 81.9; ``u_pair_3/_15481_/Y`` AO32x1_ASAP7_75t_R 77.7; ``u_pair_3/_15528_/Y`` AO32x1_ASAP7_75t_R 76.2
   * - +74.7
     - ``u_pair_0/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_``
     - ``u_pair_0/g_pcs[0].u_lock.g_search.search_match[15]$_DFF_P_``
     - 291.0 / 1132.9
     - 723.0
     - ``u_pair_0/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 81.9; ``u_pair_0/_15481_/Y`` AO32x1_ASAP7_75t_R 77.7; ``u_pair_0/_15528_/Y`` AO32x1_ASAP7_75t_R 76.2
   * - +79.5
     - ``u_pair_3/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_``
     - ``u_pair_3/g_pcs[0].u_lock.g_search.search_match[22]$_DFF_P_``
     - 287.0 / 1129.5
     - 717.8
     - ``u_pair_3/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 81.9; ``u_pair_3/_15566_/Y`` AO32x1_ASAP7_75t_R 78.8; ``u_pair_3/_15787_/Y`` AND5x1_ASAP7_75t_R 72.9

Base, setup at SS, coupling counted twice (crosstalk bound):

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +20.5
     - ``u_pair_3/g_pcs[6].u_lock.previous[18]$_DFF_P_``
     - ``u_pair_3/g_pcs[6].u_lock.word_count[0]$_SDFFE_PP0P_``
     - 312.3 / 1149.0
     - 781.4
     - ``u_pair_3/g_pcs[6].u_lock.previous[18]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 165.0; ``u_pair_3/_14715_/Y`` AO32x1_ASAP7_75t_R 153.1; ``u_pair_3/_14722_/Y`` AO33x2_ASAP7_75t_R 133.7
   * - +20.5
     - ``u_pair_0/g_pcs[6].u_lock.previous[18]$_DFF_P_``
     - ``u_pair_0/g_pcs[6].u_lock.word_count[0]$_SDFFE_PP0P_``
     - 317.1 / 1153.5
     - 781.5
     - ``u_pair_0/g_pcs[6].u_lock.previous[18]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 165.0; ``u_pair_0/_14715_/Y`` AO32x1_ASAP7_75t_R 153.1; ``u_pair_0/_14722_/Y`` AO33x2_ASAP7_75t_R 133.7
   * - +20.5
     - ``u_pair_1/g_pcs[6].u_lock.previous[18]$_DFF_P_``
     - ``u_pair_1/g_pcs[6].u_lock.word_count[0]$_SDFFE_PP0P_``
     - 320.2 / 1156.2
     - 781.4
     - ``u_pair_1/g_pcs[6].u_lock.previous[18]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 165.0; ``u_pair_1/_14715_/Y`` AO32x1_ASAP7_75t_R 153.1; ``u_pair_1/_14722_/Y`` AO33x2_ASAP7_75t_R 133.7
   * - +20.5
     - ``u_pair_2/g_pcs[6].u_lock.previous[18]$_DFF_P_``
     - ``u_pair_2/g_pcs[6].u_lock.word_count[0]$_SDFFE_PP0P_``
     - 319.4 / 1155.3
     - 781.4
     - ``u_pair_2/g_pcs[6].u_lock.previous[18]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 165.0; ``u_pair_2/_14715_/Y`` AO32x1_ASAP7_75t_R 153.1; ``u_pair_2/_14722_/Y`` AO33x2_ASAP7_75t_R 133.7
   * - +48.8
     - ``u_pair_3/g_pcs[6].u_lock.previous[18]$_DFF_P_``
     - ``u_pair_3/g_pcs[6].u_lock.word_count[1]$_SDFFE_PP0P_``
     - 312.3 / 1149.2
     - 753.4
     - ``u_pair_3/g_pcs[6].u_lock.previous[18]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 165.0; ``u_pair_3/_14715_/Y`` AO32x1_ASAP7_75t_R 153.1; ``u_pair_3/_14722_/Y`` AO33x2_ASAP7_75t_R 133.7

Base, hold at FF, every coupling counted once (flat timing):

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +9.5
     - ``u_crossbar/xbar_data[99]$_DFF_P_``
     - ``u_crossbar/xbar_data[74]$_DFF_P_``
     - 163.0 / 190.2
     - 29.5
     - ``u_crossbar/xbar_data[99]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.4; ``u_crossbar/xbar_data[74]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.4
     - ``u_crossbar/xbar_data[525]$_DFF_P_``
     - ``u_crossbar/u_lane_map.lane_number_reg[90]$_DFF_P_``
     - 161.9 / 187.5
     - 28.8
     - ``u_crossbar/xbar_data[525]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.7; ``u_crossbar/u_lane_map.lane_number_reg[90]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.4
     - ``u_crossbar/xbar_data[451]$_DFF_P_``
     - ``u_crossbar/u_lane_map.select_high[74]$_DFF_P_``
     - 160.2 / 188.3
     - 31.3
     - ``u_crossbar/xbar_data[451]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 31.2; ``u_crossbar/u_lane_map.select_high[74]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.6
     - ``u_crossbar/xbar_data[474]$_DFF_P_``
     - ``u_crossbar/xbar_data[449]$_DFF_P_``
     - 160.0 / 186.1
     - 29.2
     - ``u_crossbar/xbar_data[474]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.1; ``u_crossbar/xbar_data[449]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.7
     - ``u_crossbar/xbar_data[225]$_DFF_P_``
     - ``u_crossbar/u_lane_map.lane_number_reg[50]$_DFF_P_``
     - 160.6 / 185.8
     - 28.7
     - ``u_crossbar/xbar_data[225]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.7; ``u_crossbar/u_lane_map.lane_number_reg[50]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1

Base, hold at FF, coupling left out (crosstalk bound):

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +6.1
     - ``scan_in[71]``
     - ``u_crossbar/xbar_data[158]$_DFF_P_``
     - 148.9 / 173.8
     - 44.3
     - ``u_crossbar/input986/Y`` HB1xp67_ASAP7_75t_R 24.2; ``input115/Y`` BUFx2_ASAP7_75t_R 16.0; ``scan_in[71]`` 2.3
   * - +9.2
     - ``u_crossbar/xbar_data[195]$_DFF_P_``
     - ``u_crossbar/xbar_data[220]$_DFF_P_``
     - 150.2 / 174.7
     - 31.6
     - ``u_crossbar/xbar_data[195]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 31.5; ``u_crossbar/xbar_data[220]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.3
     - ``u_crossbar/xbar_data[99]$_DFF_P_``
     - ``u_crossbar/xbar_data[74]$_DFF_P_``
     - 153.4 / 179.9
     - 29.4
     - ``u_crossbar/xbar_data[99]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.4; ``u_crossbar/xbar_data[74]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.8
     - ``u_pair_2/g_fifo[0].u_fifo.read_pointer[4]$_DFF_P_``
     - ``u_pair_2/g_fifo[0].u_fifo.u_ram.u_sram``
     - 143.6 / 156.6
     - 70.2
     - ``u_pair_2/g_fifo[0].u_fifo.read_pointer[4]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 44.0; ``u_pair_2/_13375_/Y`` INVx1_ASAP7_75t_R 24.9; ``u_pair_2/g_fifo[0].u_fifo.u_ram.u_sram/raddr_in[4]`` fakeregfile_128x64 1.3
   * - +9.8
     - ``u_pair_1/g_fifo[0].u_fifo.read_pointer[4]$_DFF_P_``
     - ``u_pair_1/g_fifo[0].u_fifo.u_ram.u_sram``
     - 142.4 / 155.2
     - 70.2
     - ``u_pair_1/g_fifo[0].u_fifo.read_pointer[4]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 44.0; ``u_pair_1/_13375_/Y`` INVx1_ASAP7_75t_R 24.9; ``u_pair_1/g_fifo[0].u_fifo.u_ram.u_sram/raddr_in[4]`` fakeregfile_128x64 1.3

ECO revision, setup at SS, every coupling counted once (flat timing):

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +74.7
     - ``u_pair_2/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_``
     - ``u_pair_2/g_pcs[0].u_lock.g_search.search_match[15]$_DFF_P_``
     - 293.4 / 1134.8
     - 723.1
     - ``u_pair_2/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 81.9; ``u_pair_2/_15481_/Y`` AO32x1_ASAP7_75t_R 77.7; ``u_pair_2/_15528_/Y`` AO32x1_ASAP7_75t_R 76.2
   * - +74.7
     - ``u_pair_0/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_``
     - ``u_pair_0/g_pcs[0].u_lock.g_search.search_match[15]$_DFF_P_``
     - 291.2 / 1133.1
     - 723.1
     - ``u_pair_0/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 81.9; ``u_pair_0/_15481_/Y`` AO32x1_ASAP7_75t_R 77.7; ``u_pair_0/_15528_/Y`` AO32x1_ASAP7_75t_R 76.2
   * - +74.7
     - ``u_pair_1/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_``
     - ``u_pair_1/g_pcs[0].u_lock.g_search.search_match[15]$_DFF_P_``
     - 293.6 / 1135.4
     - 723.1
     - ``u_pair_1/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 81.9; ``u_pair_1/_15481_/Y`` AO32x1_ASAP7_75t_R 77.7; ``u_pair_1/_15528_/Y`` AO32x1_ASAP7_75t_R 76.2
   * - +74.7
     - ``u_pair_3/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_``
     - ``u_pair_3/g_pcs[0].u_lock.g_search.search_match[15]$_DFF_P_``
     - 287.4 / 1129.7
     - 723.1
     - ``u_pair_3/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 81.9; ``u_pair_3/_15481_/Y`` AO32x1_ASAP7_75t_R 77.7; ``u_pair_3/_15528_/Y`` AO32x1_ASAP7_75t_R 76.2
   * - +79.5
     - ``u_pair_2/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_``
     - ``u_pair_2/g_pcs[0].u_lock.g_search.search_match[22]$_DFF_P_``
     - 293.4 / 1135.0
     - 717.8
     - ``u_pair_2/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 81.9; ``u_pair_2/_15566_/Y`` AO32x1_ASAP7_75t_R 78.8; ``u_pair_2/_15787_/Y`` AND5x1_ASAP7_75t_R 72.9

ECO revision, setup at SS, coupling counted twice (crosstalk bound):

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +12.8
     - ``u_crossbar/u_lane_map.map_error[6]$_SDFF_PP0_``
     - ``u_read_control.g_sequencer[0].u_sequencer.deskew_restart$_DFF_P_``
     - 346.3 / 1182.0
     - 779.6
     - ``u_read_control.u_port_groups/_093_/Y`` OAI21x1_ASAP7_75t_R 152.8; ``u_read_control.u_port_groups/_095_/Y`` AO221x2_ASAP7_75t_R 101.0; ``u_read_control.u_port_groups/_091_/Y`` NOR2x1_ASAP7_75t_SL 89.2
   * - +20.1
     - ``u_pair_0/g_pcs[4].u_lock.state[1]$_SDFFE_PP0P_``
     - ``u_read_control.g_sequencer[6].u_sequencer.deskew_restart$_DFF_P_``
     - 309.7 / 1173.1
     - 799.0
     - ``_08042_/Y`` AND4x1_ASAP7_75t_SL 129.7; ``eco_07948_/Y`` OR4x2_ASAP7_75t_SL 120.6; ``u_pair_0/g_pcs[4].u_lock.state[1]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 63.5
   * - +20.5
     - ``u_pair_3/g_pcs[6].u_lock.previous[18]$_DFF_P_``
     - ``u_pair_3/g_pcs[6].u_lock.word_count[0]$_SDFFE_PP0P_``
     - 313.0 / 1149.7
     - 781.4
     - ``u_pair_3/g_pcs[6].u_lock.previous[18]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 165.0; ``u_pair_3/_14715_/Y`` AO32x1_ASAP7_75t_R 153.1; ``u_pair_3/_14722_/Y`` AO33x2_ASAP7_75t_R 133.7
   * - +20.5
     - ``u_pair_0/g_pcs[6].u_lock.previous[18]$_DFF_P_``
     - ``u_pair_0/g_pcs[6].u_lock.word_count[0]$_SDFFE_PP0P_``
     - 317.2 / 1153.6
     - 781.5
     - ``u_pair_0/g_pcs[6].u_lock.previous[18]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 165.0; ``u_pair_0/_14715_/Y`` AO32x1_ASAP7_75t_R 153.1; ``u_pair_0/_14722_/Y`` AO33x2_ASAP7_75t_R 133.7
   * - +20.5
     - ``u_pair_1/g_pcs[6].u_lock.previous[18]$_DFF_P_``
     - ``u_pair_1/g_pcs[6].u_lock.word_count[0]$_SDFFE_PP0P_``
     - 319.9 / 1155.9
     - 781.4
     - ``u_pair_1/g_pcs[6].u_lock.previous[18]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 165.0; ``u_pair_1/_14715_/Y`` AO32x1_ASAP7_75t_R 153.1; ``u_pair_1/_14722_/Y`` AO33x2_ASAP7_75t_R 133.7

ECO revision, hold at FF, every coupling counted once (flat timing):

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +9.5
     - ``u_crossbar/xbar_data[99]$_DFF_P_``
     - ``u_crossbar/xbar_data[74]$_DFF_P_``
     - 163.3 / 190.5
     - 29.5
     - ``u_crossbar/xbar_data[99]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.4; ``u_crossbar/xbar_data[74]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.6
     - ``u_register_port.u_config_crossing.snapshot_stall[6]$_DFFE_PP_``
     - ``u_register_port.u_config_crossing.snapshot_stall[7]$_DFFE_PP_``
     - 170.1 / 198.6
     - 36.1
     - ``u_register_port.u_config_crossing.snapshot_stall[6]$_DFFE_PP_/QN`` SDFHx1_ASAP7_75t_L 35.6; ``u_register_port.u_config_crossing.snapshot_stall[7]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_L 0.5
   * - +9.9
     - ``u_register_port.u_config_crossing.snapshot_error[15]$_DFFE_PP_``
     - ``u_register_port.u_config_crossing.snapshot_error[19]$_DFFE_PP_``
     - 167.7 / 195.1
     - 28.9
     - ``u_register_port.u_config_crossing.snapshot_error[15]$_DFFE_PP_/QN`` SDFHx1_ASAP7_75t_L 28.8; ``u_register_port.u_config_crossing.snapshot_error[19]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.9
     - ``u_read_control.map_flags[1]$_DFF_P_``
     - ``u_read_control.g_sequencer[2].u_sequencer.state[0]$_DFF_P_``
     - 169.2 / 197.1
     - 29.4
     - ``u_read_control.map_flags[1]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.4; ``u_read_control.g_sequencer[2].u_sequencer.state[0]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.9
     - ``u_read_control.error_flags[18]$_DFF_P_``
     - ``u_read_control.error_flags[16]$_DFF_P_``
     - 168.2 / 195.2
     - 28.6
     - ``u_read_control.error_flags[18]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.5; ``u_read_control.error_flags[16]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1

ECO revision, hold at FF, coupling left out (crosstalk bound):

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 11 8 30

   * - slack (ps)
     - start
     - end
     - clock at start / end (ps)
     - data path (ps)
     - largest stages (ps)
   * - +6.4
     - ``scan_in[71]``
     - ``u_crossbar/xbar_data[158]$_DFF_P_``
     - 149.3 / 174.2
     - 44.6
     - ``u_crossbar/input986/Y`` HB1xp67_ASAP7_75t_R 24.2; ``input115/Y`` BUFx2_ASAP7_75t_R 16.1; ``scan_in[71]`` 2.4
   * - +9.2
     - ``u_crossbar/xbar_data[195]$_DFF_P_``
     - ``u_crossbar/xbar_data[220]$_DFF_P_``
     - 150.5 / 175.1
     - 31.6
     - ``u_crossbar/xbar_data[195]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 31.5; ``u_crossbar/xbar_data[220]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.3
     - ``u_crossbar/xbar_data[99]$_DFF_P_``
     - ``u_crossbar/xbar_data[74]$_DFF_P_``
     - 153.7 / 180.3
     - 29.4
     - ``u_crossbar/xbar_data[99]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.4; ``u_crossbar/xbar_data[74]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.8
     - ``u_pair_2/g_fifo[0].u_fifo.read_pointer[4]$_DFF_P_``
     - ``u_pair_2/g_fifo[0].u_fifo.u_ram.u_sram``
     - 143.6 / 156.7
     - 70.3
     - ``u_pair_2/g_fifo[0].u_fifo.read_pointer[4]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 44.0; ``u_pair_2/_13375_/Y`` INVx1_ASAP7_75t_R 24.9; ``u_pair_2/g_fifo[0].u_fifo.u_ram.u_sram/raddr_in[4]`` fakeregfile_128x64 1.3
   * - +9.8
     - ``u_pair_1/g_fifo[0].u_fifo.read_pointer[4]$_DFF_P_``
     - ``u_pair_1/g_fifo[0].u_fifo.u_ram.u_sram``
     - 142.7 / 155.5
     - 70.2
     - ``u_pair_1/g_fifo[0].u_fifo.read_pointer[4]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 44.0; ``u_pair_1/_13375_/Y`` INVx1_ASAP7_75t_R 24.9; ``u_pair_1/g_fifo[0].u_fifo.u_ram.u_sram/raddr_in[4]`` fakeregfile_128x64 1.3
