Runs
====

One row for each run that decided something. WNS and TNS are setup slack at
the slow corner in ps, hold is the worst hold slack at the fast corner in ps,
and area is the standard-cell area in um2 (macros excluded). A dash means that
the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - :doc:`trial_synthesis`
     - lane_pair
     - 8bf1e79
     - synthesis, P = 5
     - 0
     - 0
     - -
     - -
     - -
     - 10,160
     - 2,656
   * - :doc:`placement`
     - lane_pair
     - a63fcae
     - global and detailed placement
     - +19.0
     - 0
     - -
     - -
     - -
     - 17,317
     - -
   * - :doc:`placement`
     - reorder_crossbar
     - a63fcae
     - global and detailed placement
     - +32.0
     - 0
     - -
     - -
     - -
     - 24,535
     - -
   * - :doc:`placement`
     - rx_pma
     - a63fcae
     - global and detailed placement
     - +73.6
     - 0
     - -
     - -
     - -
     - 15,574
     - -
   * - :doc:`crossbar_routing`
     - reorder_crossbar
     - 96f256f
     - detailed route, 50% start
     - -
     - -
     - -
     - 90% use
     - 111,702
     - -
     - -
   * - :doc:`partition_signoff`
     - reorder_crossbar
     - 36de02b
     - sign-off, PASS
     - +18.2
     - 0
     - +10.2
     - 0
     - 0
     - 23,705
     - 3,495
   * - :doc:`partition_signoff`
     - lane_pair
     - ba73fe6
     - sign-off, PASS
     - +25.6
     - 0
     - +10.2
     - 0
     - 0
     - 16,050
     - 2,383
   * - :doc:`top_signoff`
     - rx_pma
     - 565a5bd
     - sign-off, PASS
     - +48.8
     - 0
     - +6.6
     - 0
     - 0
     - 18,121
     - 2,099
   * - :doc:`crossbar_routing`, frozen RTL at 50%
     - reorder_crossbar
     - 82da931
     - global route, failed
     - -
     - -
     - -
     - 50,135
     - -
     - -
     - 2,954
   * - :doc:`crossbar_routing`, attempt 1, lanes in rows
     - reorder_crossbar
     - 82da931
     - global route, failed
     - -
     - -
     - -
     - 83,966
     - -
     - -
     - 2,954
   * - :doc:`crossbar_routing`, attempt 2, bits in rows
     - reorder_crossbar
     - 82da931
     - global route
     - -
     - -
     - -
     - 28,735
     - 4,452, stopped
     - -
     - 2,954
   * - :doc:`crossbar_routing`, attempt 3, factored selects
     - reorder_crossbar
     - 82da931
     - detailed route
     - +26.5
     - 0
     - +8.3
     - 121
     - 0
     - -
     - 2,967
   * - :doc:`top_cells`, before
     - rx_pma
     - 47a00d6
     - final report
     - +30.1
     - 0
     - +5.2
     - 0
     - 0
     - 18,121
     - 2,099
   * - :doc:`top_cells`, crossbar clocked later
     - rx_pma
     - 4afbc8f
     - final report
     - +12.2
     - 0
     - +9.9
     - 0
     - 0
     - 14,630
     - -
   * - :doc:`eco`, committed patch
     - rx_pma_eco
     - cad1204
     - sign-off, PASS
     - +28.5
     - 0
     - +8.9
     - 0
     - 0
     - 282 added
     - -
   * - :doc:`release`
     - lane_pair
     - b35eca2
     - sign-off from a fresh clone, PASS
     - +25.5
     - 0
     - +10.6
     - 0
     - 0
     - 16,332
     - 2,407
   * - :doc:`release`
     - reorder_crossbar
     - b35eca2
     - sign-off from a fresh clone, PASS
     - +33.8
     - 0
     - +8.2
     - 121
     - 0
     - 24,230
     - 3,347
   * - :doc:`release`
     - rx_pma
     - b35eca2
     - sign-off from a fresh clone, PASS
     - +92.0
     - 0
     - +10.3
     - 0
     - 0
     - 15,730
     - 1,863
   * - :doc:`release`
     - rx_pma_eco
     - b35eca2
     - sign-off from a fresh clone, PASS
     - +28.5
     - 0
     - +8.9
     - -
     - 0
     - 16,012
     - -
   * - :doc:`top_cells`, T2, noise cures off and delay cells
     - rx_pma
     - 37249f1 and changes
     - detailed route, flow's final report
     - +96.7
     - 0
     - +9.3
     - 0
     - 0
     - 10,189
     - -
   * - :doc:`top_cells`, T32, repairs of failing paths and missing ends
     - rx_pma
     - 37249f1 and changes
     - detailed route, flow's final report
     - +112.4
     - 0
     - +8.9
     - 0
     - 0
     - 8,803
     - -
   * - :doc:`release`, release 1.1
     - lane_pair
     - 208a294
     - sign-off from a fresh clone, PASS
     - +26.0
     - 0
     - +9.4
     - 0
     - 0
     - 16,173
     - 2,383
   * - :doc:`release`, release 1.1
     - reorder_crossbar
     - 208a294
     - sign-off from a fresh clone, PASS
     - +32.1
     - 0
     - +8.7
     - 85
     - 0
     - 24,527
     - 3,337
   * - :doc:`release`, release 1.1
     - rx_pma
     - 208a294
     - sign-off from a fresh clone, PASS
     - +131.2
     - 0
     - +10.6
     - 0
     - 0
     - 8,828
     - 1,293
   * - :doc:`release`, release 1.1
     - rx_pma_eco
     - 208a294
     - sign-off from a fresh clone, PASS
     - +42.6
     - 0
     - +9.8
     - -
     - 0
     - 8,983
     - -
