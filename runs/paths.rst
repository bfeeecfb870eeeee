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

The runs below signed off the layouts of commit c543123.

lane_pair
---------

Run folder ``build/signoff/lane_pair``, verdict PASS, on a layout of 16,409 placed cells. Setup slack at SS +12.2 ps, hold slack at FF +7.4 ps.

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
   * - +12.2
     - ``read_enable[0]``
     - ``g_fifo[0].u_fifo.u_ram.u_sram``
     - 209.5 / 1093.0
     - 786.3
     - ``input external delay`` 711.0; ``rebuffer1581/Y`` BUFx6f_ASAP7_75t_SL 26.2; ``hold2011/Y`` HB1xp67_ASAP7_75t_SL 24.2
   * - +20.2
     - ``read_enable[0]``
     - ``g_fifo[0].u_fifo.level[4]$_DFF_P_``
     - 209.5 / 1111.3
     - 814.3
     - ``input external delay`` 711.0; ``_24463_/Y`` AO32x1_ASAP7_75t_SL 28.6; ``rebuffer1841/Y`` BUFx6f_ASAP7_75t_SL 27.4
   * - +20.6
     - ``read_enable[0]``
     - ``g_fifo[0].u_fifo.level[2]$_DFF_P_``
     - 209.5 / 1111.2
     - 814.0
     - ``input external delay`` 711.0; ``_24449_/Y`` AO32x1_ASAP7_75t_SL 28.3; ``rebuffer1841/Y`` BUFx6f_ASAP7_75t_SL 27.4
   * - +20.7
     - ``read_enable[0]``
     - ``g_fifo[0].u_fifo.level[3]$_DFF_P_``
     - 209.5 / 1111.3
     - 814.0
     - ``input external delay`` 711.0; ``_24455_/Y`` AO32x1_ASAP7_75t_SL 28.3; ``rebuffer1841/Y`` BUFx6f_ASAP7_75t_SL 27.4
   * - +21.7
     - ``read_enable[0]``
     - ``g_fifo[1].u_fifo.read_pointer[2]$_DFF_P_``
     - 209.5 / 1112.1
     - 815.7
     - ``input external delay`` 711.0; ``remap1703/Y`` AO32x1_ASAP7_75t_SL 31.4; ``rebuffer1840/Y`` BUFx6f_ASAP7_75t_SL 26.0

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
   * - +7.4
     - ``read_enable[1]``
     - ``g_fifo[2].u_fifo.u_ram.u_sram``
     - 101.8 / 101.8
     - 65.4
     - ``input external delay`` 40.0; ``rebuffer1102/Y`` BUFx12f_ASAP7_75t_SL 11.7; ``input353/Y`` BUFx6f_ASAP7_75t_SL 9.6
   * - +9.9
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[99]$_DFF_P_``
     - ``g_serdes[0].u_gearbox.g_slot[1].slot_data[105]$_DFF_P_``
     - 101.2 / 121.1
     - 35.7
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[99]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 35.6; ``g_serdes[0].u_gearbox.g_slot[1].slot_data[105]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +10.6
     - ``read_enable[0]``
     - ``g_fifo[1].u_fifo.u_ram.u_sram``
     - 101.8 / 104.8
     - 71.6
     - ``input external delay`` 40.0; ``rebuffer1094/Y`` BUFx5_ASAP7_75t_SL 14.3; ``input352/Y`` BUFx6f_ASAP7_75t_SL 9.1
   * - +10.7
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[98]$_DFF_P_``
     - ``g_serdes[0].u_gearbox.g_slot[1].slot_data[99]$_DFF_P_``
     - 101.2 / 121.0
     - 36.3
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[98]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 36.3; ``g_serdes[0].u_gearbox.g_slot[1].slot_data[99]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +10.7
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[96]$_DFF_P_``
     - ``g_serdes[0].u_gearbox.g_slot[1].slot_data[98]$_DFF_P_``
     - 101.2 / 121.0
     - 36.3
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[96]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 36.2; ``g_serdes[0].u_gearbox.g_slot[1].slot_data[98]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1

reorder_crossbar
----------------

Run folder ``build/signoff/reorder_crossbar``, verdict PASS, on a layout of 24,596 placed cells. Setup slack at SS +37.3 ps, hold slack at FF +9.3 ps.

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
   * - +37.3
     - ``ram_rdata[461]``
     - ``lane_in[461]$_DFF_P_``
     - 218.2 / 1126.2
     - 816.7
     - ``input external delay`` 770.0; ``input577/Y`` HB1xp67_ASAP7_75t_SL 23.8; ``ram_rdata[461]`` 22.8
   * - +37.3
     - ``ram_rdata[269]``
     - ``lane_in[269]$_DFF_P_``
     - 218.2 / 1129.0
     - 819.6
     - ``input external delay`` 770.0; ``input363/Y`` HB1xp67_ASAP7_75t_R 27.5; ``hold4938/Y`` HB1xp67_ASAP7_75t_SL 19.2
   * - +37.4
     - ``ram_rdata[149]``
     - ``lane_in[149]$_DFF_P_``
     - 218.2 / 1127.7
     - 818.3
     - ``input external delay`` 770.0; ``input230/Y`` HB1xp67_ASAP7_75t_R 27.5; ``hold4940/Y`` HB1xp67_ASAP7_75t_SL 19.4
   * - +37.6
     - ``ram_rdata[114]``
     - ``lane_in[114]$_DFF_P_``
     - 218.2 / 1125.8
     - 815.8
     - ``input external delay`` 770.0; ``input192/Y`` HB1xp67_ASAP7_75t_L 28.3; ``ram_rdata[114]`` 17.3
   * - +37.7
     - ``ram_rdata[344]``
     - ``lane_in[344]$_DFF_P_``
     - 218.2 / 1129.0
     - 819.2
     - ``input external delay`` 770.0; ``input447/Y`` HB1xp67_ASAP7_75t_R 27.7; ``hold4937/Y`` HB1xp67_ASAP7_75t_SL 19.3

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
   * - +9.3
     - ``xbar_data[365]$_DFF_P_``
     - ``xbar_data[364]$_DFF_P_``
     - 106.8 / 127.4
     - 29.0
     - ``xbar_data[365]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.9; ``xbar_data[364]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.5
     - ``xbar_data[602]$_DFF_P_``
     - ``xbar_data[577]$_DFF_P_``
     - 106.2 / 125.9
     - 29.0
     - ``xbar_data[602]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.9; ``xbar_data[577]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.7
     - ``xbar_data[461]$_DFF_P_``
     - ``xbar_data[487]$_DFF_P_``
     - 106.2 / 126.5
     - 29.1
     - ``xbar_data[461]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.0; ``xbar_data[487]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.9
     - ``xbar_data[763]$_DFF_P_``
     - ``lane_in[716]$_DFF_P_``
     - 109.2 / 128.2
     - 29.1
     - ``xbar_data[763]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.9; ``lane_in[716]$_DFF_P_/SI`` SDFHx2_ASAP7_75t_L 0.1
   * - +9.9
     - ``xbar_data[108]$_DFF_P_``
     - ``xbar_data[30]$_DFF_P_``
     - 109.0 / 129.2
     - 29.6
     - ``xbar_data[108]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.4; ``xbar_data[30]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1

rx_pma
------

Run folder ``build/signoff/rx_pma``, verdict PASS, on a layout of 8,960 placed cells. Setup slack at SS +135.8 ps, hold slack at FF +7.6 ps.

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
   * - +135.8
     - ``u_crossbar``
     - ``scan_out[75]``
     - 125.9 / 1245.9
     - 484.2
     - ``u_crossbar/scan_out[11]`` reorder_crossbar 378.3; ``output2080/Y`` BUFx2_ASAP7_75t_R 103.5; ``scan_out[75]`` 2.3
   * - +136.4
     - ``u_crossbar``
     - ``scan_out[64]``
     - 125.9 / 1245.9
     - 483.5
     - ``u_crossbar/scan_out[0]`` reorder_crossbar 402.0; ``output2068/Y`` BUFx2_ASAP7_75t_R 80.5; ``scan_out[64]`` 1.0
   * - +145.1
     - ``scan_in[31]``
     - ``u_pair_1``
     - 304.9 / 1036.3
     - 509.5
     - ``input external delay`` 470.0; ``input71/Y`` BUFx3_ASAP7_75t_SL 28.2; ``scan_in[31]`` 10.7
   * - +146.2
     - ``u_crossbar``
     - ``scan_out[68]``
     - 125.9 / 1245.9
     - 473.8
     - ``u_crossbar/scan_out[4]`` reorder_crossbar 372.0; ``output2072/Y`` BUFx2_ASAP7_75t_R 99.1; ``scan_out[68]`` 2.7
   * - +147.9
     - ``scan_in[47]``
     - ``u_pair_2``
     - 304.9 / 1030.7
     - 505.2
     - ``input external delay`` 470.0; ``input88/Y`` BUFx6f_ASAP7_75t_SL 22.4; ``scan_in[47]`` 12.1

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
   * - +7.6
     - ``serdes_data[977]``
     - ``u_edge_in.staged_data[977]$_DFF_P_``
     - 167.4 / 194.5
     - 47.4
     - ``hold6913/Y`` HB3xp67_ASAP7_75t_L 28.7; ``input1132/Y`` BUFx2_ASAP7_75t_R 16.7; ``serdes_data[977]`` 1.9
   * - +7.9
     - ``serdes_data[792]``
     - ``u_edge_in.staged_data[792]$_DFF_P_``
     - 167.4 / 194.4
     - 47.5
     - ``hold6795/Y`` HB3xp67_ASAP7_75t_R 32.0; ``input927/Y`` BUFx2_ASAP7_75t_R 13.8; ``serdes_data[792]`` 1.6
   * - +7.9
     - ``serdes_data[767]``
     - ``u_edge_in.staged_data[767]$_DFF_P_``
     - 167.4 / 196.6
     - 49.5
     - ``hold6776/Y`` HB3xp67_ASAP7_75t_R 32.4; ``input899/Y`` BUFx2_ASAP7_75t_R 14.8; ``serdes_data[767]`` 2.3
   * - +8.0
     - ``serdes_data[966]``
     - ``u_edge_in.staged_data[966]$_DFF_P_``
     - 167.4 / 193.9
     - 47.1
     - ``hold6911/Y`` HB3xp67_ASAP7_75t_L 28.7; ``input1120/Y`` BUFx2_ASAP7_75t_R 16.4; ``serdes_data[966]`` 2.0
   * - +8.0
     - ``serdes_data[864]``
     - ``u_edge_in.staged_data[864]$_DFF_P_``
     - 167.4 / 195.9
     - 49.2
     - ``hold6605/Y`` HB3xp67_ASAP7_75t_R 33.2; ``input1007/Y`` BUFx2_ASAP7_75t_R 15.2; ``serdes_data[864]`` 0.8

rx_pma_eco
----------

Run folder ``build/signoff/rx_pma_eco``, verdict PASS, on a layout of 9,159 placed cells. Setup slack at SS +92.9 ps, hold slack at FF +7.5 ps.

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
   * - +92.9
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[0].u_sequencer.count[3]$_DFF_P_``
     - 126.6 / 1217.6
     - 954.4
     - ``u_crossbar/map_error[7]`` reorder_crossbar 347.0; ``u_read_control.u_port_groups/_094_/Y`` AO332x2_ASAP7_75t_SL 116.9; ``u_read_control.u_port_groups/_095_/Y`` AO221x2_ASAP7_75t_SL 86.2
   * - +93.0
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[0].u_sequencer.count[2]$_DFF_P_``
     - 126.6 / 1217.6
     - 954.3
     - ``u_crossbar/map_error[7]`` reorder_crossbar 347.0; ``u_read_control.u_port_groups/_094_/Y`` AO332x2_ASAP7_75t_SL 116.9; ``u_read_control.u_port_groups/_095_/Y`` AO221x2_ASAP7_75t_SL 86.2
   * - +93.4
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[0].u_sequencer.count[1]$_DFF_P_``
     - 126.6 / 1217.6
     - 954.1
     - ``u_crossbar/map_error[7]`` reorder_crossbar 347.0; ``u_read_control.u_port_groups/_094_/Y`` AO332x2_ASAP7_75t_SL 116.9; ``u_read_control.u_port_groups/_095_/Y`` AO221x2_ASAP7_75t_SL 86.2
   * - +93.5
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[0].u_sequencer.count[4]$_DFF_P_``
     - 126.6 / 1217.6
     - 953.8
     - ``u_crossbar/map_error[7]`` reorder_crossbar 347.0; ``u_read_control.u_port_groups/_094_/Y`` AO332x2_ASAP7_75t_SL 116.9; ``u_read_control.u_port_groups/_095_/Y`` AO221x2_ASAP7_75t_SL 86.2
   * - +94.5
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[0].u_sequencer.count[5]$_DFF_P_``
     - 126.6 / 1218.5
     - 953.8
     - ``u_crossbar/map_error[7]`` reorder_crossbar 347.0; ``u_read_control.u_port_groups/_094_/Y`` AO332x2_ASAP7_75t_SL 116.9; ``u_read_control.u_port_groups/_095_/Y`` AO221x2_ASAP7_75t_SL 86.2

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
     - ``serdes_data[977]``
     - ``u_edge_in.staged_data[977]$_DFF_P_``
     - 167.5 / 194.6
     - 47.4
     - ``hold6913/Y`` HB3xp67_ASAP7_75t_L 28.7; ``input1132/Y`` BUFx2_ASAP7_75t_R 16.7; ``serdes_data[977]`` 1.9
   * - +7.6
     - ``u_pair_2``
     - ``u_read_control.error_flags[21]$_DFF_P_``
     - 53.5 / 206.5
     - 170.7
     - ``u_pair_2/pair_error[1]`` lane_pair 145.7; ``_08507_/Y`` AO32x1_ASAP7_75t_R 24.9; ``u_read_control.error_flags[21]$_DFF_P_/D`` SDFHx1_ASAP7_75t_L 0.1
   * - +7.8
     - ``serdes_data[792]``
     - ``u_edge_in.staged_data[792]$_DFF_P_``
     - 167.5 / 194.6
     - 47.5
     - ``hold6795/Y`` HB3xp67_ASAP7_75t_R 32.0; ``input927/Y`` BUFx2_ASAP7_75t_R 13.8; ``serdes_data[792]`` 1.6
   * - +7.9
     - ``serdes_data[767]``
     - ``u_edge_in.staged_data[767]$_DFF_P_``
     - 167.5 / 196.8
     - 49.5
     - ``hold6776/Y`` HB3xp67_ASAP7_75t_R 32.4; ``input899/Y`` BUFx2_ASAP7_75t_R 14.8; ``serdes_data[767]`` 2.3
   * - +7.9
     - ``serdes_data[966]``
     - ``u_edge_in.staged_data[966]$_DFF_P_``
     - 167.5 / 194.0
     - 47.1
     - ``hold6911/Y`` HB3xp67_ASAP7_75t_L 28.7; ``input1120/Y`` BUFx2_ASAP7_75t_R 16.4; ``serdes_data[966]`` 2.0

rx_pma_a1
---------

Run folder ``build/signoff/rx_pma_a1``, verdict PASS, on a layout of 8,960 placed cells. Setup slack at SS +135.8 ps, hold slack at FF +7.6 ps.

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
   * - +135.8
     - ``u_crossbar``
     - ``scan_out[75]``
     - 125.9 / 1245.9
     - 484.2
     - ``u_crossbar/scan_out[11]`` reorder_crossbar 378.3; ``output2080/Y`` BUFx2_ASAP7_75t_R 103.5; ``scan_out[75]`` 2.3
   * - +136.4
     - ``u_crossbar``
     - ``scan_out[64]``
     - 125.9 / 1245.9
     - 483.5
     - ``u_crossbar/scan_out[0]`` reorder_crossbar 402.0; ``output2068/Y`` BUFx2_ASAP7_75t_R 80.5; ``scan_out[64]`` 1.0
   * - +145.1
     - ``scan_in[31]``
     - ``u_pair_1``
     - 304.9 / 1036.3
     - 509.5
     - ``input external delay`` 470.0; ``input71/Y`` BUFx3_ASAP7_75t_SL 28.2; ``scan_in[31]`` 10.7
   * - +146.2
     - ``u_crossbar``
     - ``scan_out[68]``
     - 125.9 / 1245.9
     - 473.8
     - ``u_crossbar/scan_out[4]`` reorder_crossbar 372.0; ``output2072/Y`` BUFx2_ASAP7_75t_R 99.1; ``scan_out[68]`` 2.7
   * - +147.9
     - ``scan_in[47]``
     - ``u_pair_2``
     - 304.9 / 1030.7
     - 505.2
     - ``input external delay`` 470.0; ``input88/Y`` BUFx6f_ASAP7_75t_SL 22.4; ``scan_in[47]`` 12.1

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
   * - +7.6
     - ``serdes_data[977]``
     - ``u_edge_in.staged_data[977]$_DFF_P_``
     - 167.4 / 194.5
     - 47.4
     - ``hold6913/Y`` HB3xp67_ASAP7_75t_L 28.7; ``input1132/Y`` BUFx2_ASAP7_75t_R 16.7; ``serdes_data[977]`` 1.9
   * - +7.9
     - ``serdes_data[792]``
     - ``u_edge_in.staged_data[792]$_DFF_P_``
     - 167.4 / 194.4
     - 47.5
     - ``hold6795/Y`` HB3xp67_ASAP7_75t_R 32.0; ``input927/Y`` BUFx2_ASAP7_75t_R 13.8; ``serdes_data[792]`` 1.6
   * - +7.9
     - ``serdes_data[767]``
     - ``u_edge_in.staged_data[767]$_DFF_P_``
     - 167.4 / 196.6
     - 49.5
     - ``hold6776/Y`` HB3xp67_ASAP7_75t_R 32.4; ``input899/Y`` BUFx2_ASAP7_75t_R 14.8; ``serdes_data[767]`` 2.3
   * - +8.0
     - ``serdes_data[966]``
     - ``u_edge_in.staged_data[966]$_DFF_P_``
     - 167.4 / 193.9
     - 47.1
     - ``hold6911/Y`` HB3xp67_ASAP7_75t_L 28.7; ``input1120/Y`` BUFx2_ASAP7_75t_R 16.4; ``serdes_data[966]`` 2.0
   * - +8.0
     - ``serdes_data[864]``
     - ``u_edge_in.staged_data[864]$_DFF_P_``
     - 167.4 / 195.9
     - 49.2
     - ``hold6605/Y`` HB3xp67_ASAP7_75t_R 33.2; ``input1007/Y`` BUFx2_ASAP7_75t_R 15.2; ``serdes_data[864]`` 0.8
