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

The runs below signed off the layouts of commit 2423ef6.

lane_pair
---------

Run folder ``build/signoff/lane_pair``, verdict PASS, on a layout of 15,596 placed cells. Setup slack at SS +45.2 ps, hold slack at FF +9.9 ps.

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
   * - +45.2
     - ``deskew_restart[1]``
     - ``g_fifo[2].u_fifo.level[3]$_DFF_P_``
     - 238.8 / 1071.0
     - 719.9
     - ``input external delay`` 525.0; ``_22900_/Y`` AO331x1_ASAP7_75t_L 50.6; ``_13685_/Y`` OR2x6_ASAP7_75t_SL 30.9
   * - +47.5
     - ``marker_seen[1]$_SDFF_PP0_``
     - ``marker_seen[1]``
     - 216.7 / 1126.8
     - 127.5
     - ``marker_seen[1]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 62.4; ``hold2306/Y`` HB1xp67_ASAP7_75t_L 29.2; ``output743/Y`` BUFx6f_ASAP7_75t_SL 24.6
   * - +47.8
     - ``pair_error[0]$_SDFF_PP0_``
     - ``pair_error[0]``
     - 216.8 / 1126.8
     - 127.1
     - ``pair_error[0]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 62.4; ``hold2307/Y`` HB1xp67_ASAP7_75t_L 28.8; ``output744/Y`` BUFx6f_ASAP7_75t_SL 24.4
   * - +48.2
     - ``read_enable[1]``
     - ``g_fifo[3].u_fifo.level[5]$_DFF_P_``
     - 238.8 / 1070.7
     - 716.2
     - ``input external delay`` 595.0; ``_22863_/Y`` AO32x1_ASAP7_75t_L 43.9; ``rebuffer1078/Y`` INVx2_ASAP7_75t_SL 39.8
   * - +48.2
     - ``read_enable[1]``
     - ``g_fifo[3].u_fifo.level[3]$_DFF_P_``
     - 238.8 / 1070.5
     - 716.0
     - ``input external delay`` 595.0; ``_22849_/Y`` AO32x1_ASAP7_75t_L 43.7; ``rebuffer1078/Y`` INVx2_ASAP7_75t_SL 39.8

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
     - ``g_serdes[0].u_gearbox.write_slot[2]$_SDFFE_PP0P_``
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[80]$_DFF_P_``
     - 125.5 / 151.0
     - 35.0
     - ``g_serdes[0].u_gearbox.write_slot[2]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_R 34.9; ``g_serdes[0].u_gearbox.g_slot[4].slot_data[80]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +11.2
     - ``g_serdes[1].u_gearbox.g_slot[0].slot_data[126]$_DFF_P_``
     - ``g_serdes[1].u_gearbox.g_slot[1].slot_data[121]$_DFF_P_``
     - 123.8 / 151.3
     - 37.3
     - ``g_serdes[1].u_gearbox.g_slot[0].slot_data[126]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 37.2; ``g_serdes[1].u_gearbox.g_slot[1].slot_data[121]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +11.7
     - ``g_serdes[0].u_gearbox.g_slot[3].slot_data[98]$_DFF_P_``
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[98]$_DFF_P_``
     - 124.8 / 151.1
     - 37.4
     - ``g_serdes[0].u_gearbox.g_slot[3].slot_data[98]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 37.3; ``g_serdes[0].u_gearbox.g_slot[4].slot_data[98]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +11.8
     - ``g_serdes[0].u_gearbox.g_slot[0].slot_data[117]$_DFF_P_``
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[95]$_DFF_P_``
     - 123.8 / 149.9
     - 37.3
     - ``g_serdes[0].u_gearbox.g_slot[0].slot_data[117]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 37.2; ``g_serdes[0].u_gearbox.g_slot[4].slot_data[95]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +11.9
     - ``g_serdes[1].u_gearbox.g_slot[4].slot_data[96]$_DFF_P_``
     - ``g_serdes[1].u_gearbox.g_slot[3].slot_data[98]$_DFF_P_``
     - 124.8 / 149.5
     - 35.9
     - ``g_serdes[1].u_gearbox.g_slot[4].slot_data[96]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 35.8; ``g_serdes[1].u_gearbox.g_slot[3].slot_data[98]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1

reorder_crossbar
----------------

Run folder ``build/signoff/reorder_crossbar``, verdict PASS, on a layout of 24,439 placed cells. Setup slack at SS +31.4 ps, hold slack at FF +10.8 ps.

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
   * - +31.4
     - ``u_lane_map.map_error[1]$_SDFF_PP0_``
     - ``map_error[1]``
     - 212.0 / 1097.6
     - 99.2
     - ``u_lane_map.map_error[1]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 63.2; ``output990/Y`` BUFx6f_ASAP7_75t_SL 23.0; ``_19055_/Y`` INVx2_ASAP7_75t_SL 12.2
   * - +32.1
     - ``u_lane_map.map_error[0]$_SDFF_PP0_``
     - ``map_error[0]``
     - 211.7 / 1097.6
     - 98.8
     - ``u_lane_map.map_error[0]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 62.8; ``output989/Y`` BUFx6f_ASAP7_75t_SL 23.1; ``_19054_/Y`` INVx2_ASAP7_75t_SL 12.2
   * - +32.2
     - ``u_lane_map.map_error[7]$_SDFF_PP0_``
     - ``map_error[7]``
     - 211.2 / 1097.6
     - 99.2
     - ``u_lane_map.map_error[7]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 63.1; ``output996/Y`` BUFx6f_ASAP7_75t_SL 23.1; ``_19061_/Y`` INVx2_ASAP7_75t_SL 12.2
   * - +33.0
     - ``u_lane_map.map_error[6]$_SDFF_PP0_``
     - ``map_error[6]``
     - 210.5 / 1097.6
     - 99.1
     - ``u_lane_map.map_error[6]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 63.0; ``output995/Y`` BUFx6f_ASAP7_75t_SL 23.2; ``_19060_/Y`` INVx2_ASAP7_75t_SL 12.3
   * - +33.0
     - ``u_lane_map.map_error[2]$_SDFF_PP0_``
     - ``map_error[2]``
     - 212.1 / 1097.6
     - 97.5
     - ``u_lane_map.map_error[2]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 61.6; ``output991/Y`` BUFx6f_ASAP7_75t_SL 23.1; ``_19056_/Y`` INVx2_ASAP7_75t_SL 12.2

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
   * - +10.8
     - ``xbar_data[200]$_DFF_P_``
     - ``u_lane_map.lane_number_reg[42]$_DFF_P_``
     - 101.2 / 118.2
     - 28.9
     - ``xbar_data[200]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.8; ``u_lane_map.lane_number_reg[42]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +11.1
     - ``xbar_data[350]$_DFF_P_``
     - ``u_lane_map.lane_number_reg[34]$_DFF_P_``
     - 102.0 / 119.6
     - 29.1
     - ``xbar_data[350]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.0; ``u_lane_map.lane_number_reg[34]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +11.1
     - ``xbar_data[575]$_DFF_P_``
     - ``u_lane_map.lane_number_reg[107]$_DFF_P_``
     - 101.7 / 118.7
     - 28.6
     - ``xbar_data[575]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.5; ``u_lane_map.lane_number_reg[107]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +11.2
     - ``xbar_data[24]$_DFF_P_``
     - ``lane_in[99]$_DFF_P_``
     - 104.1 / 121.5
     - 28.8
     - ``xbar_data[24]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.7; ``lane_in[99]$_DFF_P_/SI`` SDFHx2_ASAP7_75t_L 0.1
   * - +11.6
     - ``xbar_data[675]$_DFF_P_``
     - ``u_lane_map.lane_number_reg[131]$_DFF_P_``
     - 102.0 / 118.5
     - 28.7
     - ``xbar_data[675]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.7; ``u_lane_map.lane_number_reg[131]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1

rx_pma
------

Run folder ``build/signoff/rx_pma``, verdict OPEN, on a layout of 9,062 placed cells. Setup slack at SS +94.8 ps, hold slack at FF +7.5 ps.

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
   * - +94.8
     - ``scan_in[82]``
     - ``u_edge_out.pcs_data[488]$_DFF_P_``
     - 407.9 / 1240.4
     - 685.7
     - ``input external delay`` 444.0; ``input127/Y`` HB1xp67_ASAP7_75t_L 110.3; ``hold7627/Y`` HB1xp67_ASAP7_75t_R 75.0
   * - +126.0
     - ``scan_in[79]``
     - ``u_edge_out.pcs_data[465]$_DFF_P_``
     - 407.9 / 1239.6
     - 653.1
     - ``input external delay`` 444.0; ``input123/Y`` BUFx2_ASAP7_75t_R 89.1; ``hold7623/Y`` HB1xp67_ASAP7_75t_R 62.5
   * - +127.5
     - ``scan_in[36]``
     - ``u_pair_2``
     - 407.9 / 1025.7
     - 554.8
     - ``input external delay`` 444.0; ``input76/Y`` HB1xp67_ASAP7_75t_L 92.4; ``scan_in[36]`` 15.9
   * - +130.5
     - ``scan_in[61]``
     - ``u_pair_3``
     - 407.9 / 1024.9
     - 494.6
     - ``input external delay`` 444.0; ``input104/Y`` BUFx2_ASAP7_75t_SL 38.3; ``scan_in[61]`` 11.4
   * - +131.0
     - ``scan_in[70]``
     - ``u_crossbar``
     - 407.9 / 1087.0
     - 496.2
     - ``input external delay`` 444.0; ``input114/Y`` BUFx3_ASAP7_75t_SL 37.4; ``scan_in[70]`` 13.5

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
   * - +7.5
     - ``u_pair_2``
     - ``u_crossbar``
     - 83.3 / 139.9
     - 167.5
     - ``u_pair_2/lane_number[19]`` lane_pair 162.9; ``u_crossbar/lane_number[99]`` reorder_crossbar 4.6
   * - +7.6
     - ``u_pair_2``
     - ``u_crossbar``
     - 83.3 / 139.9
     - 167.4
     - ``u_pair_2/lane_number[36]`` lane_pair 163.3; ``u_crossbar/lane_number[116]`` reorder_crossbar 4.1
   * - +8.4
     - ``u_pair_2``
     - ``u_crossbar``
     - 83.3 / 139.9
     - 168.5
     - ``u_pair_2/lane_number[13]`` lane_pair 162.7; ``u_crossbar/lane_number[93]`` reorder_crossbar 5.8
   * - +8.5
     - ``u_pair_2``
     - ``u_crossbar``
     - 83.3 / 139.9
     - 166.7
     - ``u_pair_2/lane_number[37]`` lane_pair 161.6; ``u_crossbar/lane_number[117]`` reorder_crossbar 5.1
   * - +8.9
     - ``u_pair_2``
     - ``u_crossbar``
     - 83.3 / 139.9
     - 167.8
     - ``u_pair_2/lane_number[39]`` lane_pair 163.4; ``u_crossbar/lane_number[119]`` reorder_crossbar 4.4

rx_pma_eco
----------

Run folder ``build/signoff/rx_pma_eco``, verdict PASS, on a layout of 9,256 placed cells. Setup slack at SS +119.1 ps, hold slack at FF +8.5 ps.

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
   * - +119.1
     - ``scan_in[79]``
     - ``u_edge_out.pcs_data[465]$_DFF_P_``
     - 410.5 / 1241.7
     - 659.5
     - ``input external delay`` 444.0; ``input123/Y`` BUFx2_ASAP7_75t_R 91.2; ``hold7623/Y`` HB1xp67_ASAP7_75t_R 62.7
   * - +120.0
     - ``scan_in[82]``
     - ``u_edge_out.pcs_data[488]$_DFF_P_``
     - 410.5 / 1242.4
     - 660.1
     - ``input external delay`` 444.0; ``input127/Y`` HB1xp67_ASAP7_75t_L 87.9; ``hold7627/Y`` HB1xp67_ASAP7_75t_R 68.8
   * - +125.3
     - ``scan_in[36]``
     - ``u_pair_2``
     - 410.5 / 1026.4
     - 555.0
     - ``input external delay`` 444.0; ``input76/Y`` HB1xp67_ASAP7_75t_L 92.5; ``scan_in[36]`` 15.9
   * - +128.5
     - ``scan_in[61]``
     - ``u_pair_3``
     - 410.5 / 1025.5
     - 494.7
     - ``input external delay`` 444.0; ``input104/Y`` BUFx2_ASAP7_75t_SL 38.3; ``scan_in[61]`` 11.4
   * - +128.8
     - ``scan_in[70]``
     - ``u_crossbar``
     - 410.5 / 1087.9
     - 496.6
     - ``input external delay`` 444.0; ``input114/Y`` BUFx3_ASAP7_75t_SL 37.5; ``scan_in[70]`` 13.7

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
   * - +8.5
     - ``u_pair_2``
     - ``u_crossbar``
     - 83.6 / 140.4
     - 168.2
     - ``u_pair_2/lane_number[36]`` lane_pair 163.4; ``u_crossbar/lane_number[116]`` reorder_crossbar 4.8
   * - +8.6
     - ``u_pair_2``
     - ``u_crossbar``
     - 83.6 / 140.4
     - 168.4
     - ``u_pair_2/lane_number[19]`` lane_pair 163.1; ``u_crossbar/lane_number[99]`` reorder_crossbar 5.3
   * - +9.3
     - ``u_crossbar``
     - ``u_edge_out.pcs_data[448]$_DFF_P_``
     - 123.8 / 260.8
     - 146.8
     - ``u_crossbar/xbar_data[448]`` reorder_crossbar 146.7; ``u_edge_out.pcs_data[448]$_DFF_P_/D`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.8
     - ``u_pair_2``
     - ``u_read_control.error_flags[5]$_DFF_P_``
     - 83.6 / 273.7
     - 209.7
     - ``u_pair_2/gearbox_overflow[1]`` lane_pair 163.1; ``hold7508/Y`` HB2xp67_ASAP7_75t_R 32.8; ``_08480_/Y`` AO32x1_ASAP7_75t_R 13.7
   * - +9.9
     - ``u_edge_in.staged_data[513]$_DFF_P_``
     - ``u_edge_in.staged_data[515]$_DFF_P_``
     - 226.2 / 262.0
     - 34.7
     - ``u_edge_in.staged_data[513]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 34.1; ``u_edge_in.staged_data[515]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.6

rx_pma_a1
---------

Run folder ``build/signoff/rx_pma_a1``, verdict PASS, on a layout of 9,062 placed cells. Setup slack at SS +94.8 ps, hold slack at FF +7.5 ps.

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
   * - +94.8
     - ``scan_in[82]``
     - ``u_edge_out.pcs_data[488]$_DFF_P_``
     - 407.9 / 1240.4
     - 685.7
     - ``input external delay`` 444.0; ``input127/Y`` HB1xp67_ASAP7_75t_L 110.3; ``hold7627/Y`` HB1xp67_ASAP7_75t_R 75.0
   * - +126.0
     - ``scan_in[79]``
     - ``u_edge_out.pcs_data[465]$_DFF_P_``
     - 407.9 / 1239.6
     - 653.1
     - ``input external delay`` 444.0; ``input123/Y`` BUFx2_ASAP7_75t_R 89.1; ``hold7623/Y`` HB1xp67_ASAP7_75t_R 62.5
   * - +127.5
     - ``scan_in[36]``
     - ``u_pair_2``
     - 407.9 / 1025.7
     - 554.8
     - ``input external delay`` 444.0; ``input76/Y`` HB1xp67_ASAP7_75t_L 92.4; ``scan_in[36]`` 15.9
   * - +130.5
     - ``scan_in[61]``
     - ``u_pair_3``
     - 407.9 / 1024.9
     - 494.6
     - ``input external delay`` 444.0; ``input104/Y`` BUFx2_ASAP7_75t_SL 38.3; ``scan_in[61]`` 11.4
   * - +131.0
     - ``scan_in[70]``
     - ``u_crossbar``
     - 407.9 / 1087.0
     - 496.2
     - ``input external delay`` 444.0; ``input114/Y`` BUFx3_ASAP7_75t_SL 37.4; ``scan_in[70]`` 13.5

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
   * - +7.5
     - ``u_pair_2``
     - ``u_crossbar``
     - 83.3 / 139.9
     - 167.5
     - ``u_pair_2/lane_number[19]`` lane_pair 162.9; ``u_crossbar/lane_number[99]`` reorder_crossbar 4.6
   * - +7.5
     - ``u_pair_2``
     - ``u_crossbar``
     - 83.3 / 139.9
     - 167.4
     - ``u_pair_2/lane_number[36]`` lane_pair 163.3; ``u_crossbar/lane_number[116]`` reorder_crossbar 4.1
   * - +8.4
     - ``u_pair_2``
     - ``u_crossbar``
     - 83.3 / 139.9
     - 168.5
     - ``u_pair_2/lane_number[13]`` lane_pair 162.7; ``u_crossbar/lane_number[93]`` reorder_crossbar 5.8
   * - +8.5
     - ``u_pair_2``
     - ``u_crossbar``
     - 83.3 / 139.9
     - 166.7
     - ``u_pair_2/lane_number[37]`` lane_pair 161.6; ``u_crossbar/lane_number[117]`` reorder_crossbar 5.1
   * - +8.9
     - ``u_pair_2``
     - ``u_crossbar``
     - 83.3 / 139.9
     - 167.8
     - ``u_pair_2/lane_number[39]`` lane_pair 163.4; ``u_crossbar/lane_number[119]`` reorder_crossbar 4.4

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
   * - +42.1
     - ``u_pair_2/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_``
     - ``u_pair_2/g_pcs[4].u_lock.offset[4]$_SDFFE_PP0P_``
     - 387.1 / 1212.4
     - 779.6
     - ``u_pair_2/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 145.3; ``u_pair_2/_22108_/Y`` OA332x1_ASAP7_75t_R 86.2; ``u_pair_2/_22127_/SN`` FAx1_ASAP7_75t_L 83.5
   * - +42.1
     - ``u_pair_0/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_``
     - ``u_pair_0/g_pcs[4].u_lock.offset[4]$_SDFFE_PP0P_``
     - 379.6 / 1205.8
     - 779.6
     - ``u_pair_0/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 145.3; ``u_pair_0/_22108_/Y`` OA332x1_ASAP7_75t_R 86.2; ``u_pair_0/_22127_/SN`` FAx1_ASAP7_75t_L 83.5
   * - +42.1
     - ``u_pair_3/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_``
     - ``u_pair_3/g_pcs[4].u_lock.offset[4]$_SDFFE_PP0P_``
     - 385.6 / 1211.1
     - 779.6
     - ``u_pair_3/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 145.3; ``u_pair_3/_22108_/Y`` OA332x1_ASAP7_75t_R 86.2; ``u_pair_3/_22127_/SN`` FAx1_ASAP7_75t_L 83.5
   * - +42.1
     - ``u_pair_1/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_``
     - ``u_pair_1/g_pcs[4].u_lock.offset[4]$_SDFFE_PP0P_``
     - 375.9 / 1202.7
     - 779.6
     - ``u_pair_1/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 145.3; ``u_pair_1/_22108_/Y`` OA332x1_ASAP7_75t_R 86.2; ``u_pair_1/_22127_/SN`` FAx1_ASAP7_75t_L 83.5
   * - +45.7
     - ``u_pair_1/g_pcs[0].u_lock.g_search.search_match[19]$_DFF_P_``
     - ``u_pair_1/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_``
     - 367.8 / 1197.6
     - 769.3
     - ``u_pair_1/g_pcs[0].u_lock.g_search.search_match[19]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 138.5; ``u_pair_1/_20561_/Y`` AO32x1_ASAP7_75t_R 83.4; ``u_pair_1/_20595_/SN`` FAx1_ASAP7_75t_L 80.2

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
   * - +5.2
     - ``u_pair_1/g_pcs[5].u_lock.offset[3]$_SDFFE_PP0P_``
     - ``u_pair_1/g_pcs[5].u_lock.offset[2]$_SDFFE_PP0P_``
     - 398.4 / 1226.6
     - 813.9
     - ``u_pair_1/_22246_/SN`` FAx1_ASAP7_75t_L 130.3; ``u_pair_1/_22232_/SN`` FAx1_ASAP7_75t_L 82.9; ``u_pair_1/_22248_/Y`` OA33x2_ASAP7_75t_L 69.8
   * - +5.2
     - ``u_pair_0/g_pcs[5].u_lock.offset[3]$_SDFFE_PP0P_``
     - ``u_pair_0/g_pcs[5].u_lock.offset[2]$_SDFFE_PP0P_``
     - 402.1 / 1229.7
     - 814.0
     - ``u_pair_0/_22246_/SN`` FAx1_ASAP7_75t_L 130.3; ``u_pair_0/_22232_/SN`` FAx1_ASAP7_75t_L 82.9; ``u_pair_0/_22248_/Y`` OA33x2_ASAP7_75t_L 69.8
   * - +5.2
     - ``u_pair_2/g_pcs[5].u_lock.offset[3]$_SDFFE_PP0P_``
     - ``u_pair_2/g_pcs[5].u_lock.offset[2]$_SDFFE_PP0P_``
     - 405.9 / 1232.9
     - 813.9
     - ``u_pair_2/_22246_/SN`` FAx1_ASAP7_75t_L 130.3; ``u_pair_2/_22232_/SN`` FAx1_ASAP7_75t_L 82.9; ``u_pair_2/_22248_/Y`` OA33x2_ASAP7_75t_L 69.8
   * - +5.2
     - ``u_pair_3/g_pcs[5].u_lock.offset[3]$_SDFFE_PP0P_``
     - ``u_pair_3/g_pcs[5].u_lock.offset[2]$_SDFFE_PP0P_``
     - 404.4 / 1231.5
     - 813.9
     - ``u_pair_3/_22246_/SN`` FAx1_ASAP7_75t_L 130.3; ``u_pair_3/_22232_/SN`` FAx1_ASAP7_75t_L 82.9; ``u_pair_3/_22248_/Y`` OA33x2_ASAP7_75t_L 69.8
   * - +17.4
     - ``u_pair_3/g_pcs[6].u_lock.previous[17]$_DFF_P_``
     - ``u_pair_3/g_pcs[6].u_lock.word_count[0]$_SDFFE_PP0P_``
     - 417.6 / 1230.7
     - 774.1
     - ``u_pair_3/g_pcs[6].u_lock.previous[17]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 139.2; ``u_pair_3/rebuffer1913/Y`` INVx1_ASAP7_75t_R 123.4; ``u_pair_3/_13690_/Y`` XOR2x2_ASAP7_75t_R 86.8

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
   * - +9.9
     - ``u_crossbar/xbar_data[448]$_DFF_P_``
     - ``u_edge_out.pcs_data[448]$_DFF_P_``
     - 209.3 / 249.7
     - 51.6
     - ``u_crossbar/xbar_data[448]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 31.7; ``u_crossbar/output1395/Y`` BUFx2_ASAP7_75t_R 13.6; ``u_crossbar/_19510_/Y`` INVx1_ASAP7_75t_R 5.9
   * - +10.0
     - ``u_pair_1/g_serdes[0].u_gearbox.write_slot[2]$_SDFFE_PP0P_``
     - ``u_pair_1/g_serdes[0].u_gearbox.g_slot[4].slot_data[80]$_DFF_P_``
     - 200.5 / 236.4
     - 35.3
     - ``u_pair_1/g_serdes[0].u_gearbox.write_slot[2]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_R 35.2; ``u_pair_1/g_serdes[0].u_gearbox.g_slot[4].slot_data[80]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +10.0
     - ``u_pair_2/g_serdes[0].u_gearbox.write_slot[2]$_SDFFE_PP0P_``
     - ``u_pair_2/g_serdes[0].u_gearbox.g_slot[4].slot_data[80]$_DFF_P_``
     - 205.6 / 242.2
     - 35.3
     - ``u_pair_2/g_serdes[0].u_gearbox.write_slot[2]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_R 35.2; ``u_pair_2/g_serdes[0].u_gearbox.g_slot[4].slot_data[80]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +10.0
     - ``u_pair_0/g_serdes[0].u_gearbox.write_slot[2]$_SDFFE_PP0P_``
     - ``u_pair_0/g_serdes[0].u_gearbox.g_slot[4].slot_data[80]$_DFF_P_``
     - 203.8 / 240.4
     - 35.3
     - ``u_pair_0/g_serdes[0].u_gearbox.write_slot[2]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_R 35.2; ``u_pair_0/g_serdes[0].u_gearbox.g_slot[4].slot_data[80]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +10.0
     - ``u_pair_3/g_serdes[0].u_gearbox.write_slot[2]$_SDFFE_PP0P_``
     - ``u_pair_3/g_serdes[0].u_gearbox.g_slot[4].slot_data[80]$_DFF_P_``
     - 204.9 / 241.3
     - 35.2
     - ``u_pair_3/g_serdes[0].u_gearbox.write_slot[2]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_R 35.2; ``u_pair_3/g_serdes[0].u_gearbox.g_slot[4].slot_data[80]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1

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
     - ``u_crossbar/xbar_data[87]$_DFF_P_``
     - ``u_crossbar/xbar_data[62]$_DFF_P_``
     - 185.4 / 217.6
     - 32.6
     - ``u_crossbar/xbar_data[87]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 32.5; ``u_crossbar/xbar_data[62]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.2
   * - +6.1
     - ``u_pair_3/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_``
     - ``u_pair_3/g_fifo[1].u_fifo.u_ram.u_sram``
     - 184.1 / 197.8
     - 64.1
     - ``u_pair_3/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_R 39.9; ``u_pair_3/_13531_/Y`` INVx1_ASAP7_75t_R 22.8; ``u_pair_3/g_fifo[1].u_fifo.u_ram.u_sram/waddr_in[4]`` fakeregfile_128x64 1.4
   * - +6.1
     - ``u_pair_2/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_``
     - ``u_pair_2/g_fifo[1].u_fifo.u_ram.u_sram``
     - 184.9 / 198.7
     - 64.0
     - ``u_pair_2/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_R 39.9; ``u_pair_2/_13531_/Y`` INVx1_ASAP7_75t_R 22.8; ``u_pair_2/g_fifo[1].u_fifo.u_ram.u_sram/waddr_in[4]`` fakeregfile_128x64 1.4
   * - +6.1
     - ``u_pair_0/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_``
     - ``u_pair_0/g_fifo[1].u_fifo.u_ram.u_sram``
     - 180.3 / 193.7
     - 64.1
     - ``u_pair_0/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_R 39.9; ``u_pair_0/_13531_/Y`` INVx1_ASAP7_75t_R 22.8; ``u_pair_0/g_fifo[1].u_fifo.u_ram.u_sram/waddr_in[4]`` fakeregfile_128x64 1.4
   * - +6.1
     - ``u_pair_1/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_``
     - ``u_pair_1/g_fifo[1].u_fifo.u_ram.u_sram``
     - 177.0 / 189.8
     - 64.1
     - ``u_pair_1/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_R 39.9; ``u_pair_1/_13531_/Y`` INVx1_ASAP7_75t_R 22.8; ``u_pair_1/g_fifo[1].u_fifo.u_ram.u_sram/waddr_in[4]`` fakeregfile_128x64 1.4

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
   * - +42.1
     - ``u_pair_3/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_``
     - ``u_pair_3/g_pcs[4].u_lock.offset[4]$_SDFFE_PP0P_``
     - 386.0 / 1211.4
     - 779.6
     - ``u_pair_3/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 145.3; ``u_pair_3/_22108_/Y`` OA332x1_ASAP7_75t_R 86.2; ``u_pair_3/_22127_/SN`` FAx1_ASAP7_75t_L 83.5
   * - +42.1
     - ``u_pair_2/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_``
     - ``u_pair_2/g_pcs[4].u_lock.offset[4]$_SDFFE_PP0P_``
     - 387.4 / 1212.7
     - 779.6
     - ``u_pair_2/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 145.3; ``u_pair_2/_22108_/Y`` OA332x1_ASAP7_75t_R 86.2; ``u_pair_2/_22127_/SN`` FAx1_ASAP7_75t_L 83.5
   * - +42.1
     - ``u_pair_0/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_``
     - ``u_pair_0/g_pcs[4].u_lock.offset[4]$_SDFFE_PP0P_``
     - 380.2 / 1206.3
     - 779.6
     - ``u_pair_0/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 145.3; ``u_pair_0/_22108_/Y`` OA332x1_ASAP7_75t_R 86.2; ``u_pair_0/_22127_/SN`` FAx1_ASAP7_75t_L 83.5
   * - +42.1
     - ``u_pair_1/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_``
     - ``u_pair_1/g_pcs[4].u_lock.offset[4]$_SDFFE_PP0P_``
     - 376.5 / 1203.3
     - 779.6
     - ``u_pair_1/g_pcs[4].u_lock.g_search.search_match[13]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 145.3; ``u_pair_1/_22108_/Y`` OA332x1_ASAP7_75t_R 86.2; ``u_pair_1/_22127_/SN`` FAx1_ASAP7_75t_L 83.5
   * - +45.7
     - ``u_pair_1/g_pcs[0].u_lock.g_search.search_match[19]$_DFF_P_``
     - ``u_pair_1/g_pcs[0].u_lock.offset[4]$_SDFFE_PP0P_``
     - 368.4 / 1198.2
     - 769.4
     - ``u_pair_1/g_pcs[0].u_lock.g_search.search_match[19]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 138.5; ``u_pair_1/_20561_/Y`` AO32x1_ASAP7_75t_R 83.4; ``u_pair_1/_20595_/SN`` FAx1_ASAP7_75t_L 80.2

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
   * - +3.2
     - ``u_pair_3/lane_ready[1]$_DFF_P_``
     - ``u_pair_0/g_fifo[3].u_fifo.read_pointer[4]$_DFF_P_``
     - 399.5 / 1233.1
     - 785.2
     - ``_07100_/Y`` AND5x1_ASAP7_75t_SL 148.4; ``u_pair_0/input395/Y`` BUFx6f_ASAP7_75t_SL 111.0; ``u_read_control.u_port_groups/_044_/Y`` OA211x2_ASAP7_75t_SL 70.1
   * - +3.4
     - ``u_pair_3/lane_ready[1]$_DFF_P_``
     - ``u_pair_0/g_fifo[3].u_fifo.read_pointer[5]$_DFF_P_``
     - 399.5 / 1233.2
     - 785.1
     - ``_07100_/Y`` AND5x1_ASAP7_75t_SL 148.4; ``u_pair_0/input395/Y`` BUFx6f_ASAP7_75t_SL 111.0; ``u_read_control.u_port_groups/_044_/Y`` OA211x2_ASAP7_75t_SL 70.1
   * - +4.2
     - ``u_pair_3/lane_ready[1]$_DFF_P_``
     - ``u_pair_0/g_fifo[3].u_fifo.read_pointer[1]$_DFF_P_``
     - 399.5 / 1233.2
     - 784.2
     - ``_07100_/Y`` AND5x1_ASAP7_75t_SL 148.4; ``u_pair_0/input395/Y`` BUFx6f_ASAP7_75t_SL 111.0; ``u_read_control.u_port_groups/_044_/Y`` OA211x2_ASAP7_75t_SL 70.1
   * - +4.3
     - ``u_pair_3/lane_ready[1]$_DFF_P_``
     - ``u_pair_0/g_fifo[3].u_fifo.u_ram.u_sram``
     - 399.5 / 1208.0
     - 727.2
     - ``_07100_/Y`` AND5x1_ASAP7_75t_SL 148.4; ``u_pair_0/input395/Y`` BUFx6f_ASAP7_75t_SL 111.0; ``u_read_control.u_port_groups/_044_/Y`` OA211x2_ASAP7_75t_SL 70.1
   * - +4.5
     - ``u_pair_3/lane_ready[1]$_DFF_P_``
     - ``u_pair_0/g_fifo[3].u_fifo.read_pointer[2]$_DFF_P_``
     - 399.5 / 1233.2
     - 784.0
     - ``_07100_/Y`` AND5x1_ASAP7_75t_SL 148.4; ``u_pair_0/input395/Y`` BUFx6f_ASAP7_75t_SL 111.0; ``u_read_control.u_port_groups/_044_/Y`` OA211x2_ASAP7_75t_SL 70.1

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
   * - +8.7
     - ``u_crossbar/xbar_data[448]$_DFF_P_``
     - ``u_edge_out.pcs_data[448]$_DFF_P_``
     - 210.0 / 251.6
     - 51.6
     - ``u_crossbar/xbar_data[448]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 31.7; ``u_crossbar/output1395/Y`` BUFx2_ASAP7_75t_R 13.6; ``u_crossbar/_19510_/Y`` INVx1_ASAP7_75t_R 5.9
   * - +9.5
     - ``u_crossbar/xbar_data[549]$_DFF_P_``
     - ``u_edge_out.pcs_data[549]$_DFF_P_``
     - 210.4 / 249.8
     - 50.1
     - ``u_crossbar/xbar_data[549]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 30.6; ``u_crossbar/output1507/Y`` BUFx2_ASAP7_75t_R 13.3; ``u_crossbar/_19611_/Y`` INVx1_ASAP7_75t_R 5.9
   * - +9.5
     - ``u_crossbar/xbar_data[524]$_DFF_P_``
     - ``u_edge_out.pcs_data[524]$_DFF_P_``
     - 209.6 / 250.8
     - 51.8
     - ``u_crossbar/xbar_data[524]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 31.3; ``u_crossbar/output1480/Y`` BUFx2_ASAP7_75t_R 14.1; ``u_crossbar/_19586_/Y`` INVx1_ASAP7_75t_R 5.9
   * - +9.7
     - ``u_crossbar/xbar_data[599]$_DFF_P_``
     - ``u_edge_out.pcs_data[599]$_DFF_P_``
     - 210.3 / 250.0
     - 50.7
     - ``u_crossbar/xbar_data[599]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 30.8; ``u_crossbar/output1562/Y`` BUFx2_ASAP7_75t_R 13.6; ``u_crossbar/_19661_/Y`` INVx1_ASAP7_75t_R 6.0
   * - +9.8
     - ``u_crossbar/xbar_data[474]$_DFF_P_``
     - ``u_edge_out.pcs_data[474]$_DFF_P_``
     - 209.8 / 250.4
     - 51.4
     - ``u_crossbar/xbar_data[474]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 30.7; ``u_crossbar/output1424/Y`` BUFx2_ASAP7_75t_R 14.1; ``u_crossbar/_19536_/Y`` INVx1_ASAP7_75t_R 5.9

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
   * - +6.1
     - ``u_pair_3/g_pcs[7].u_lock.state[1]$_SDFFE_PP0P_``
     - ``u_register_port.u_config_crossing.snapshot_lock[31]$_DFFE_PP_``
     - 181.6 / 239.3
     - 73.8
     - ``u_pair_3/g_pcs[7].u_lock.state[1]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 31.5; ``_08236_/Y`` AO32x1_ASAP7_75t_R 23.4; ``u_pair_3/output741/Y`` BUFx12f_ASAP7_75t_SL 13.2
   * - +6.1
     - ``u_crossbar/xbar_data[87]$_DFF_P_``
     - ``u_crossbar/xbar_data[62]$_DFF_P_``
     - 186.1 / 218.3
     - 32.6
     - ``u_crossbar/xbar_data[87]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 32.5; ``u_crossbar/xbar_data[62]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.2
   * - +6.1
     - ``u_pair_3/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_``
     - ``u_pair_3/g_fifo[1].u_fifo.u_ram.u_sram``
     - 184.1 / 197.9
     - 64.1
     - ``u_pair_3/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_R 39.9; ``u_pair_3/_13531_/Y`` INVx1_ASAP7_75t_R 22.8; ``u_pair_3/g_fifo[1].u_fifo.u_ram.u_sram/waddr_in[4]`` fakeregfile_128x64 1.4
   * - +6.1
     - ``u_pair_2/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_``
     - ``u_pair_2/g_fifo[1].u_fifo.u_ram.u_sram``
     - 184.9 / 198.7
     - 64.1
     - ``u_pair_2/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_R 39.9; ``u_pair_2/_13531_/Y`` INVx1_ASAP7_75t_R 22.8; ``u_pair_2/g_fifo[1].u_fifo.u_ram.u_sram/waddr_in[4]`` fakeregfile_128x64 1.4
   * - +6.1
     - ``u_pair_0/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_``
     - ``u_pair_0/g_fifo[1].u_fifo.u_ram.u_sram``
     - 180.4 / 193.8
     - 64.0
     - ``u_pair_0/g_fifo[1].u_fifo.write_pointer[4]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_R 39.9; ``u_pair_0/_13531_/Y`` INVx1_ASAP7_75t_R 22.8; ``u_pair_0/g_fifo[1].u_fifo.u_ram.u_sram/waddr_in[4]`` fakeregfile_128x64 1.4
