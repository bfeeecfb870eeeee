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

Run folder ``build/signoff/lane_pair``, verdict PASS, on a layout of 16,050 placed cells. Setup slack at SS +25.6 ps, hold slack at FF +10.2 ps.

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
   * - +25.6
     - ``read_enable[0]``
     - ``g_fifo[0].u_fifo.level[3]$_DFF_P_``
     - 215.5 / 1117.6
     - 809.9
     - ``input external delay`` 711.0; ``rebuffer1118/Y`` BUFx6f_ASAP7_75t_SL 31.1; ``_24455_/Y`` AO32x1_ASAP7_75t_SL 25.4
   * - +26.0
     - ``read_enable[0]``
     - ``g_fifo[0].u_fifo.level[0]$_DFF_P_``
     - 215.5 / 1118.1
     - 810.3
     - ``input external delay`` 711.0; ``rebuffer1118/Y`` BUFx6f_ASAP7_75t_SL 31.1; ``remap2091/Y`` AO32x1_ASAP7_75t_SL 25.8
   * - +26.2
     - ``read_enable[0]``
     - ``g_fifo[1].u_fifo.level[0]$_DFF_P_``
     - 215.5 / 1118.1
     - 810.3
     - ``input external delay`` 711.0; ``rebuffer1118/Y`` BUFx6f_ASAP7_75t_SL 31.1; ``remap2107/Y`` AO32x1_ASAP7_75t_SL 25.9
   * - +26.8
     - ``read_enable[0]``
     - ``g_fifo[0].u_fifo.level[5]$_DFF_P_``
     - 215.5 / 1117.8
     - 809.3
     - ``input external delay`` 711.0; ``rebuffer1118/Y`` BUFx6f_ASAP7_75t_SL 31.1; ``_24470_/Y`` AO32x1_ASAP7_75t_SL 24.8
   * - +26.9
     - ``read_enable[0]``
     - ``g_fifo[0].u_fifo.level[4]$_DFF_P_``
     - 215.5 / 1117.8
     - 809.2
     - ``input external delay`` 711.0; ``rebuffer1118/Y`` BUFx6f_ASAP7_75t_SL 31.1; ``_24463_/Y`` AO32x1_ASAP7_75t_SL 24.8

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
   * - +10.2
     - ``g_pcs[2].u_lock.lane_number[3]$_SDFFE_PP0P_``
     - ``g_pcs[2].u_lock.g_search.search_match[1]$_DFF_P_``
     - 107.0 / 126.0
     - 30.0
     - ``g_pcs[2].u_lock.lane_number[3]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 29.9; ``g_pcs[2].u_lock.g_search.search_match[1]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +10.9
     - ``g_serdes[0].u_demux.out_data[0]$_DFF_P_``
     - ``g_serdes[0].u_gearbox.g_slot[0].slot_data[64]$_DFF_P_``
     - 111.1 / 129.1
     - 35.1
     - ``g_serdes[0].u_demux.out_data[0]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 35.1; ``g_serdes[0].u_gearbox.g_slot[0].slot_data[64]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +11.0
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[111]$_DFF_P_``
     - ``g_serdes[0].u_gearbox.g_slot[0].slot_data[121]$_DFF_P_``
     - 108.2 / 129.6
     - 35.2
     - ``g_serdes[0].u_gearbox.g_slot[4].slot_data[111]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_R 35.2; ``g_serdes[0].u_gearbox.g_slot[0].slot_data[121]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R 0.1
   * - +11.1
     - ``g_pcs[0].u_lock.state[1]$_SDFFE_PP0P_``
     - ``g_pcs[2].u_lock.word_count[0]$_SDFFE_PP0P_``
     - 111.9 / 132.0
     - 28.1
     - ``g_pcs[0].u_lock.state[1]$_SDFFE_PP0P_/QN`` SDFHx1_ASAP7_75t_L 28.0; ``g_pcs[2].u_lock.word_count[0]$_SDFFE_PP0P_/SI`` SDFHx1_ASAP7_75t_R 0.0
   * - +11.1
     - ``g_pcs[0].u_lock.held_word[21]$_SDFF_PP0_``
     - ``g_pcs[1].u_lock.held_word[1]$_SDFF_PP0_``
     - 108.4 / 129.5
     - 35.6
     - ``g_pcs[0].u_lock.held_word[21]$_SDFF_PP0_/QN`` SDFHx1_ASAP7_75t_R 35.5; ``g_pcs[1].u_lock.held_word[1]$_SDFF_PP0_/SI`` SDFHx1_ASAP7_75t_R 0.1

reorder_crossbar
----------------

Run folder ``build/signoff/reorder_crossbar``, verdict PASS, on a layout of 23,705 placed cells. Setup slack at SS +18.2 ps, hold slack at FF +10.2 ps.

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
   * - +18.2
     - ``ram_rdata[162]``
     - ``lane_in[162]$_DFF_P_``
     - 222.2 / 1136.1
     - 836.0
     - ``input external delay`` 770.0; ``ram_rdata[162]`` 33.0; ``input245/Y`` BUFx6f_ASAP7_75t_SL 27.5
   * - +18.6
     - ``ram_rdata[87]``
     - ``lane_in[87]$_DFF_P_``
     - 222.2 / 1135.5
     - 828.7
     - ``input external delay`` 770.0; ``input961/Y`` BUFx2_ASAP7_75t_L 46.1; ``lane_in[87]$_DFF_P_/D`` SDFHx1_ASAP7_75t_L 7.3
   * - +19.0
     - ``ram_rdata[170]``
     - ``lane_in[170]$_DFF_P_``
     - 222.2 / 1136.9
     - 828.7
     - ``input external delay`` 770.0; ``input254/Y`` BUFx3_ASAP7_75t_SL 36.1; ``lane_in[170]$_DFF_P_/D`` SDFHx1_ASAP7_75t_L 15.3
   * - +19.2
     - ``ram_rdata[401]``
     - ``lane_in[401]$_DFF_P_``
     - 222.2 / 1132.3
     - 842.8
     - ``input external delay`` 770.0; ``input511/Y`` BUFx4_ASAP7_75t_R 40.9; ``hold8042/Y`` BUFx2_ASAP7_75t_R 29.8
   * - +19.4
     - ``ram_rdata[400]``
     - ``lane_in[400]$_DFF_P_``
     - 222.2 / 1132.2
     - 842.4
     - ``input external delay`` 770.0; ``input510/Y`` BUFx4_ASAP7_75t_R 40.7; ``hold8041/Y`` BUFx2_ASAP7_75t_R 30.1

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
   * - +10.2
     - ``xbar_data[742]$_DFF_P_``
     - ``xbar_data[767]$_DFF_P_``
     - 108.1 / 127.0
     - 29.0
     - ``xbar_data[742]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.0; ``xbar_data[767]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.4
     - ``xbar_data[716]$_DFF_P_``
     - ``xbar_data[762]$_DFF_P_``
     - 108.1 / 126.3
     - 28.6
     - ``xbar_data[716]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.5; ``xbar_data[762]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.4
     - ``xbar_data[764]$_DFF_P_``
     - ``xbar_data[766]$_DFF_P_``
     - 108.1 / 126.2
     - 28.4
     - ``xbar_data[764]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 28.4; ``xbar_data[766]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1
   * - +10.5
     - ``xbar_data[225]$_DFF_P_``
     - ``xbar_data[222]$_DFF_P_``
     - 107.6 / 125.0
     - 29.1
     - ``xbar_data[225]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.0; ``xbar_data[222]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_SL 0.1
   * - +10.5
     - ``xbar_data[707]$_DFF_P_``
     - ``xbar_data[782]$_DFF_P_``
     - 108.2 / 127.0
     - 29.3
     - ``xbar_data[707]$_DFF_P_/QN`` SDFHx1_ASAP7_75t_L 29.2; ``xbar_data[782]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L 0.1

rx_pma
------

Run folder ``build/signoff/rx_pma``, verdict PASS, on a layout of 18,121 placed cells. Setup slack at SS +48.8 ps, hold slack at FF +6.6 ps.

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
   * - +48.8
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[2].u_sequencer.count[5]$_DFF_P_``
     - 134.8 / 1233.2
     - 1001.3
     - ``u_crossbar/map_error[0]`` reorder_crossbar 335.9; ``_08626_/Y`` OA332x1_ASAP7_75t_L 52.6; ``_08639_/Y`` OA211x2_ASAP7_75t_R 47.9
   * - +49.1
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[2].u_sequencer.deskew_restart$_DFF_P_``
     - 134.8 / 1233.5
     - 1007.1
     - ``u_crossbar/map_error[0]`` reorder_crossbar 335.9; ``_08626_/Y`` OA332x1_ASAP7_75t_L 52.6; ``_08685_/Y`` OA211x2_ASAP7_75t_R 48.2
   * - +49.1
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[2].u_sequencer.count[4]$_DFF_P_``
     - 134.8 / 1233.4
     - 1001.1
     - ``u_crossbar/map_error[0]`` reorder_crossbar 335.9; ``_08626_/Y`` OA332x1_ASAP7_75t_L 52.6; ``_08637_/Y`` OA211x2_ASAP7_75t_R 47.7
   * - +49.5
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[2].u_sequencer.count[3]$_DFF_P_``
     - 134.8 / 1233.7
     - 1001.1
     - ``u_crossbar/map_error[0]`` reorder_crossbar 335.9; ``_08626_/Y`` OA332x1_ASAP7_75t_L 52.6; ``_08635_/Y`` OA211x2_ASAP7_75t_R 47.8
   * - +49.6
     - ``u_crossbar``
     - ``u_read_control.g_sequencer[2].u_sequencer.count[2]$_DFF_P_``
     - 134.8 / 1233.8
     - 1001.1
     - ``u_crossbar/map_error[0]`` reorder_crossbar 335.9; ``_08626_/Y`` OA332x1_ASAP7_75t_L 52.6; ``_08633_/Y`` OA211x2_ASAP7_75t_R 47.8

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
   * - +6.6
     - ``scan_in[2]``
     - ``u_pair_0``
     - 173.2 / 77.4
     - 20.9
     - ``input69/Y`` BUFx3_ASAP7_75t_R 18.4; ``u_pair_0/scan_in[2]`` lane_pair 1.3; ``scan_in[2]`` 1.2
   * - +7.5
     - ``scan_in[20]``
     - ``u_pair_1``
     - 173.2 / 71.2
     - 21.7
     - ``input59/Y`` BUFx2_ASAP7_75t_R 19.3; ``scan_in[20]`` 1.7; ``u_pair_1/scan_in[4]`` lane_pair 0.8
   * - +7.7
     - ``scan_in[72]``
     - ``u_crossbar``
     - 173.2 / 81.0
     - 26.4
     - ``input116/Y`` BUFx2_ASAP7_75t_R 20.4; ``scan_in[72]`` 4.4; ``u_crossbar/scan_in[8]`` reorder_crossbar 1.7
   * - +8.2
     - ``scan_in[42]``
     - ``u_pair_2``
     - 173.2 / 71.9
     - 22.3
     - ``input83/Y`` BUFx2_ASAP7_75t_R 17.0; ``scan_in[42]`` 5.0; ``u_pair_2/scan_in[10]`` lane_pair 0.3
   * - +9.8
     - ``scan_in[66]``
     - ``u_crossbar``
     - 173.2 / 81.0
     - 36.2
     - ``input109/Y`` BUFx2_ASAP7_75t_R 16.9; ``hold6168/Y`` BUFx2_ASAP7_75t_R 14.2; ``scan_in[66]`` 5.1
