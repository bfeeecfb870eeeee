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

The runs below signed off the layouts of commit 208a294.

lane_pair
---------

Run folder ``build/signoff/lane_pair``, verdict PASS, on a layout of 16,173 placed cells. Setup slack at SS +26.0 ps, hold slack at FF +9.4 ps.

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
   * - +26.0
     - ``read_enable[1]``
     - ``g_fifo[3].u_fifo.read_pointer[3]$_DFF_P_``
     - 215.4 / 1114.8
     - 808.5
     - ``input external delay`` 711.0; ``input353/Y`` BUFx6f_ASAP7_75t_SL 24.3; ``remap1710/Y`` AO32x1_ASAP7_75t_SL 23.4
   * - +26.1
     - ``read_enable[1]``
     - ``g_fifo[3].u_fifo.read_pointer[0]$_DFF_P_``
     - 215.4 / 1115.6
     - 809.6
     - ``input external delay`` 711.0; ``remap1708/Y`` AO32x1_ASAP7_75t_SL 24.5; ``input353/Y`` BUFx6f_ASAP7_75t_SL 24.3
   * - +26.3
     - ``read_enable[1]``
     - ``g_fifo[3].u_fifo.read_pointer[2]$_DFF_P_``
     - 215.4 / 1114.8
     - 808.3
     - ``input external delay`` 711.0; ``input353/Y`` BUFx6f_ASAP7_75t_SL 24.3; ``remap1709/Y`` AO32x1_ASAP7_75t_SL 23.1
   * - +26.6
     - ``read_enable[1]``
     - ``g_fifo[3].u_fifo.read_pointer[4]$_DFF_P_``
     - 215.4 / 1115.4
     - 808.7
     - ``input external delay`` 711.0; ``input353/Y`` BUFx6f_ASAP7_75t_SL 24.3; ``remap1711/Y`` AO32x1_ASAP7_75t_SL 23.6
   * - +27.7
     - ``read_enable[0]``
     - ``g_fifo[1].u_fifo.read_pointer[5]$_DFF_P_``
     - 215.4 / 1114.8
     - 806.6
     - ``input external delay`` 711.0; ``rebuffer1629/Y`` BUFx5_ASAP7_75t_SL 35.5; ``remap1707/Y`` AO32x1_ASAP7_75t_SL 35.4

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
   * - +9.4
     - ``g_pcs[6].u_lock.lane_number[3]$_SDFFE_PP0P_``
     - ``g_pcs[7].u_lock.previous[9]$_DFF_P_``
     - 110.0 / 126.7
     - 29.1
     - ``g_pcs[6].u_lock.lane_number[3]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 29.0; ``g_pcs[7].u_lock.previous[9]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +9.6
     - ``gearbox_overflow[0]$_SDFF_PP0_``
     - ``g_pcs[3].u_lock.held_word[14]$_SDFF_PP0_``
     - 110.7 / 127.1
     - 29.3
     - ``gearbox_overflow[0]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_L 29.3; ``g_pcs[3].u_lock.held_word[14]$_SDFF_PP0_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +10.4
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[105]$_DFF_P_``
     - ``g_serdes[0].u_gearbox.g_slot[0].slot_data[105]$_DFF_P_``
     - 108.6 / 129.8
     - 35.3
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[105]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 35.2; ``g_serdes[0].u_gearbox.g_slot[0].slot_data[105]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +11.6
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[114]$_DFF_P_``
     - ``g_serdes[0].u_gearbox.g_slot[0].slot_data[110]$_DFF_P_``
     - 108.7 / 129.3
     - 35.4
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[114]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 35.4; ``g_serdes[0].u_gearbox.g_slot[0].slot_data[110]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.0
   * - +11.7
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[127]$_DFF_P_``
     - ``g_serdes[0].u_gearbox.g_slot[0].slot_data[113]$_DFF_P_``
     - 108.8 / 129.5
     - 35.6
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[127]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 35.6; ``g_serdes[0].u_gearbox.g_slot[0].slot_data[113]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1

reorder_crossbar
----------------

Run folder ``build/signoff/reorder_crossbar``, verdict PASS, on a layout of 24,527 placed cells. Setup slack at SS +32.1 ps, hold slack at FF +8.7 ps.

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
   * - +32.1
     - ``ram_rdata[313]``
     - ``lane_in[313]$_DFF_P_``
     - 217.8 / 1124.6
     - 820.6
     - ``input external delay`` 770.0; ``ram_rdata[313]`` 26.5; ``input413/Y`` HB1xp67_ASAP7_75t_SL 24.0
   * - +35.6
     - ``ram_rdata[421]``
     - ``lane_in[421]$_DFF_P_``
     - 217.8 / 1127.7
     - 820.2
     - ``input external delay`` 770.0; ``input533/Y`` HB1xp67_ASAP7_75t_R 28.3; ``hold5054/Y`` HB1xp67_ASAP7_75t_SL 19.7
   * - +36.0
     - ``ram_rdata[232]``
     - ``lane_in[232]$_DFF_P_``
     - 217.8 / 1126.5
     - 818.3
     - ``input external delay`` 770.0; ``input323/Y`` HB1xp67_ASAP7_75t_R 27.5; ``hold5072/Y`` HB1xp67_ASAP7_75t_SL 19.6
   * - +36.0
     - ``ram_rdata[587]``
     - ``lane_in[587]$_DFF_P_``
     - 217.8 / 1125.7
     - 818.1
     - ``input external delay`` 770.0; ``input716/Y`` HB1xp67_ASAP7_75t_SL 24.3; ``ram_rdata[587]`` 23.7
   * - +36.1
     - ``ram_rdata[746]``
     - ``lane_in[746]$_DFF_P_``
     - 217.8 / 1127.8
     - 820.0
     - ``input external delay`` 770.0; ``input893/Y`` HB1xp67_ASAP7_75t_R 28.1; ``hold5073/Y`` HB1xp67_ASAP7_75t_SL 19.3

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
   * - +8.7
     - ``xbar_data[669]$_DFF_P_``
     - ``xbar_data[693]$_DFF_P_``
     - 109.0 / 127.4
     - 28.9
     - ``xbar_data[669]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.8; ``xbar_data[693]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +8.9
     - ``xbar_data[653]$_DFF_P_``
     - ``xbar_data[678]$_DFF_P_``
     - 108.8 / 127.3
     - 29.3
     - ``xbar_data[653]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.1; ``xbar_data[678]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.3
     - ``xbar_data[660]$_DFF_P_``
     - ``xbar_data[685]$_DFF_P_``
     - 108.9 / 127.4
     - 29.6
     - ``xbar_data[660]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.5; ``xbar_data[685]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +9.9
     - ``xbar_data[674]$_DFF_P_``
     - ``xbar_data[673]$_DFF_P_``
     - 109.0 / 127.3
     - 30.0
     - ``xbar_data[674]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.9; ``xbar_data[673]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.3
     - ``xbar_data[754]$_DFF_P_``
     - ``xbar_data[775]$_DFF_P_``
     - 109.3 / 129.0
     - 28.8
     - ``xbar_data[754]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.7; ``xbar_data[775]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1

rx_pma
------

Run folder ``build/signoff/rx_pma``, verdict PASS, on a layout of 8,828 placed cells. Setup slack at SS +131.2 ps, hold slack at FF +10.6 ps.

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
   * - +131.2
     - ``scan_in[44]``
     - ``u_pair_2``
     - 338.8 / 1034.8
     - 565.3
     - ``input external delay`` 470.0; ``input85/Y`` BUFx2_ASAP7_75t_R 80.5; ``scan_in[44]`` 13.3
   * - +135.1
     - ``scan_in[60]``
     - ``u_pair_3``
     - 338.8 / 1034.7
     - 561.3
     - ``input external delay`` 470.0; ``input103/Y`` BUFx2_ASAP7_75t_R 78.7; ``scan_in[60]`` 10.9
   * - +135.5
     - ``u_crossbar``
     - ``scan_out[75]``
     - 159.7 / 1279.8
     - 484.5
     - ``u_crossbar/scan_out[11]`` reorder_crossbar 376.9; ``output2080/Y`` BUFx2_ASAP7_75t_R 106.6; ``scan_out[75]`` 1.1
   * - +136.5
     - ``scan_in[69]``
     - ``u_crossbar``
     - 338.8 / 1080.0
     - 546.1
     - ``input external delay`` 470.0; ``input112/Y`` BUFx2_ASAP7_75t_L 60.8; ``scan_in[69]`` 13.5
   * - +140.2
     - ``scan_in[46]``
     - ``u_pair_2``
     - 338.8 / 1034.8
     - 564.5
     - ``input external delay`` 470.0; ``input87/Y`` BUFx2_ASAP7_75t_R 80.6; ``scan_in[46]`` 12.4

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
     - ``u_edge_out.pcs_data[296]$_DFF_P_``
     - ``u_edge_out.pcs_data[297]$_DFF_P_``
     - 182.9 / 209.4
     - 29.8
     - ``u_edge_out.pcs_data[296]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.7; ``u_edge_out.pcs_data[297]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.0
   * - +10.6
     - ``u_edge_in.staged_data[293]$_DFF_P_``
     - ``u_edge_in.staged_data[288]$_DFF_P_``
     - 180.0 / 207.2
     - 30.6
     - ``u_edge_in.staged_data[293]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 30.4; ``u_edge_in.staged_data[288]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.7
     - ``u_edge_in.staged_data[750]$_DFF_P_``
     - ``u_edge_in.staged_data[759]$_DFF_P_``
     - 182.9 / 210.4
     - 30.2
     - ``u_edge_in.staged_data[750]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 30.1; ``u_edge_in.staged_data[759]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.9
     - ``u_edge_out.pcs_data[379]$_DFF_P_``
     - ``u_edge_out.pcs_data[387]$_DFF_P_``
     - 181.5 / 210.1
     - 32.1
     - ``u_edge_out.pcs_data[379]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 32.0; ``u_edge_out.pcs_data[387]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.9
     - ``u_edge_out.pcs_data[255]$_DFF_P_``
     - ``u_edge_out.pcs_data[250]$_DFF_P_``
     - 182.9 / 209.6
     - 30.4
     - ``u_edge_out.pcs_data[255]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 30.4; ``u_edge_out.pcs_data[250]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1

rx_pma_eco
----------

Run folder ``build/signoff/rx_pma_eco``, verdict PASS, on a layout of 8,983 placed cells. Setup slack at SS +42.6 ps, hold slack at FF +9.8 ps.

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
   * - +42.6
     - ``u_pair_0``
     - ``u_read_control.g_sequencer[7].u_sequencer.deskew_restart$_DFF_P_``
     - 116.8 / 1244.2
     - 1044.0
     - ``u_pair_0/lock[6]`` lane_pair 337.7; ``eco_07940_/Y`` OR4x2_ASAP7_75t_SL 120.4; ``_08467_/Y`` INVx1_ASAP7_75t_R 96.0
   * - +42.7
     - ``u_pair_0``
     - ``u_read_control.g_sequencer[7].u_sequencer.running$_DFF_P_``
     - 116.8 / 1244.2
     - 1030.4
     - ``u_pair_0/lock[6]`` lane_pair 337.7; ``eco_07940_/Y`` OR4x2_ASAP7_75t_SL 120.4; ``_08467_/Y`` INVx1_ASAP7_75t_R 96.0
   * - +43.1
     - ``u_pair_0``
     - ``u_read_control.g_sequencer[7].u_sequencer.count[6]$_DFF_P_``
     - 116.8 / 1242.6
     - 1034.4
     - ``u_pair_0/lock[6]`` lane_pair 337.7; ``eco_07940_/Y`` OR4x2_ASAP7_75t_SL 120.4; ``_08467_/Y`` INVx1_ASAP7_75t_R 96.0
   * - +46.9
     - ``u_pair_0``
     - ``u_read_control.g_sequencer[4].u_sequencer.deskew_restart$_DFF_P_``
     - 116.8 / 1238.9
     - 1032.0
     - ``u_pair_0/lock[6]`` lane_pair 337.7; ``eco_07940_/Y`` OR4x2_ASAP7_75t_SL 120.4; ``_08467_/Y`` INVx1_ASAP7_75t_R 96.0
   * - +48.3
     - ``u_pair_0``
     - ``u_read_control.g_sequencer[7].u_sequencer.count[0]$_DFF_P_``
     - 116.8 / 1242.9
     - 1033.1
     - ``u_pair_0/lock[6]`` lane_pair 337.7; ``eco_07940_/Y`` OR4x2_ASAP7_75t_SL 120.4; ``_08467_/Y`` INVx1_ASAP7_75t_R 96.0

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
   * - +9.8
     - ``u_read_control.error_flags[10]$_DFF_P_``
     - ``u_register_port.u_config_crossing.snapshot_error[10]$_DFFE_PP_``
     - 190.7 / 220.8
     - 28.6
     - ``u_read_control.error_flags[10]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.6; ``u_register_port.u_config_crossing.snapshot_error[10]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.6
     - ``u_edge_out.pcs_data[296]$_DFF_P_``
     - ``u_edge_out.pcs_data[297]$_DFF_P_``
     - 183.1 / 209.6
     - 29.7
     - ``u_edge_out.pcs_data[296]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.7; ``u_edge_out.pcs_data[297]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.0
   * - +10.6
     - ``u_edge_in.staged_data[293]$_DFF_P_``
     - ``u_edge_in.staged_data[288]$_DFF_P_``
     - 180.2 / 207.4
     - 30.5
     - ``u_edge_in.staged_data[293]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 30.4; ``u_edge_in.staged_data[288]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.7
     - ``u_edge_in.staged_data[750]$_DFF_P_``
     - ``u_edge_in.staged_data[759]$_DFF_P_``
     - 183.1 / 210.6
     - 30.3
     - ``u_edge_in.staged_data[750]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 30.1; ``u_edge_in.staged_data[759]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.9
     - ``u_edge_out.pcs_data[379]$_DFF_P_``
     - ``u_edge_out.pcs_data[387]$_DFF_P_``
     - 181.7 / 210.3
     - 32.1
     - ``u_edge_out.pcs_data[379]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 32.0; ``u_edge_out.pcs_data[387]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
