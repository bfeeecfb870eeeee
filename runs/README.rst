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
   * - :doc:`crosstalk`, coupling x2 at SS and x0 at FF
     - rx_pma, flat
     - 208a294
     - flat timing of the routed levels, FAIL
     - -58.0
     - -298.8
     - +3.1
     - -
     - -
     - -
     - -
   * - :doc:`crosstalk`, coupling x2 at SS and x0 at FF
     - rx_pma_eco, flat
     - 208a294
     - flat timing of the routed levels, FAIL
     - -174.0
     - -10,335.9
     - +2.5
     - -
     - -
     - -
     - -
   * - :doc:`crosstalk`, repair with coupling counted
     - rx_pma, flat
     - 3a56b2e (not kept)
     - flat timing of the routed levels, PASS
     - +18.9
     - 0
     - +3.3
     - -
     - -
     - -
     - -
   * - :doc:`crosstalk`, repair with coupling counted
     - rx_pma_eco, flat
     - 3a56b2e (not kept)
     - flat timing of the routed levels, FAIL
     - -65.7
     - -1,219.0
     - +3.2
     - -
     - -
     - -
     - -
   * - :doc:`power_trace`, releases 1.0 and 1.1, and release 1.3 by level
     - rx_pma, every level in 1.3
     - b35eca2 and 208a294, 2423ef6
     - power at the workload, traced by cell and by clock class
     - -
     - -
     - -
     - -
     - -
     - 15,730 and 8,828
     - -
   * - :doc:`spares`
     - lane_pair
     - 5f0ad36 (not kept)
     - routed with spare cells, sign-off slack only
     - +21.0
     - 0
     - -3.1
     - 0
     - 0
     - 16,561
     - 2,415
   * - :doc:`spares`
     - reorder_crossbar
     - 5f0ad36 (not kept)
     - routed with spare cells, sign-off slack only
     - +37.3
     - 0
     - +9.3
     - 78
     - 0
     - 24,596
     - 3,348
   * - :doc:`spares`
     - rx_pma
     - 5f0ad36 (not kept)
     - routed with spare cells, sign-off slack only
     - +124.8
     - 0
     - +8.6
     - 0
     - 0
     - 9,090
     - 1,315
   * - :doc:`metal`
     - rx_pma_a1
     - 0636072 (not kept)
     - metal step on the routed top, final report; sign-off frozen, equiv, rtl and structure pass
     - +104.7
     - 0
     - +11.1
     - 0
     - 0
     - 8,851
     - 1,295
   * - :doc:`router_settings`
     - every level and ECO
     - 8b18fcc (not kept)
     - layouts again from synthesis, byte for byte as release 1.1
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`spares`, release 1.2 layouts
     - lane_pair
     - 61bf030
     - sign-off, PASS
     - +12.2
     - 0
     - +7.4
     - 0
     - 0
     - 16,409
     - 2,401
   * - :doc:`spares`, release 1.2 layouts
     - reorder_crossbar
     - 61bf030
     - sign-off, PASS
     - +37.3
     - 0
     - +9.3
     - 0
     - 0
     - 24,596
     - 3,349
   * - :doc:`spares`, release 1.2 layouts
     - rx_pma
     - 61bf030
     - sign-off, PASS
     - +135.8
     - 0
     - +7.6
     - 0
     - 0
     - 8,960
     - 1,313
   * - :doc:`eco`, release 1.2
     - rx_pma_eco
     - 61bf030
     - sign-off, PASS; 238 added, 55 removed
     - +80.5
     - 0
     - +7.6
     - 0
     - 0
     - 9,143
     - -
   * - :doc:`metal`, release 1.2
     - rx_pma_a1
     - 61bf030
     - sign-off, PASS; 0 cells changed, 24 nets
     - +135.8
     - 0
     - +7.6
     - 0
     - 0
     - 8,960
     - 1,313
   * - :doc:`crosstalk`, repeaters behind held drivers
     - rx_pma_eco
     - c543123
     - sign-off, PASS; 254 added, 55 removed; crosstalk bound PASS (+14.7)
     - +92.9
     - 0
     - +7.5
     - 0
     - 0
     - 9,159
     - -
   * - :doc:`spares`, hold of the SerDes inputs
     - rx_pma, releases 1.1 and 1.2
     - 5c52f14 and 61bf030
     - final layouts, the router's timer at FF
     - -
     - -
     - +11.8 and +9.5
     - -
     - -
     - -
     - -
   * - :doc:`spares`, power of the spares
     - every level
     - 61bf030
     - sign-off power tables
     - -
     - -
     - -
     - -
     - -
     - 182, 287 and 100 spares
     - -
   * - planted faults under the sign-off (``tb/README.rst``)
     - rx_pma
     - 6bb4830
     - sign-off ``--only faults``, PASS, 8 of 8 caught by the bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - planted faults under the sign-off (``tb/README.rst``)
     - rx_pma_eco
     - 6bb4830
     - sign-off ``--only faults``, PASS, 1 of 1 caught by the bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - planted faults under the sign-off (``tb/README.rst``)
     - rx_pma_a1
     - 6bb4830
     - sign-off ``--only faults``, PASS, 3 of 3 caught by the bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`release`, release 1.2
     - all five configurations
     - 6bb4830
     - whole sign-off from a fresh clone, every configuration PASS
     - +12.2 to +135.8
     - 0
     - +7.4 to +9.3
     - 0
     - 0
     - -
     - -
   * - :doc:`view_corners`, corner order of the timing views
     - all levels, ECO revision, A1
     - 08f7dec
     - routed views of each level and build, every delay arc shorter at each faster corner
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`release`, release 1.2 at its final commit
     - all five configurations
     - 08f7dec
     - whole sign-off from a fresh clone, every configuration PASS, same final DEFs as at 6bb4830
     - +12.2 to +135.8
     - 0
     - +7.4 to +9.3
     - 0
     - 0
     - -
     - -
   * - :doc:`speed_grade`, release 1.2's layouts at 0.888 ns
     - flat, all levels
     - 63b9e97 (checks) on 08f7dec (layouts)
     - flat timing and crosstalk bound only
     - -30.8 flat, -34.1 bound
     - -
     - +9.3 flat, +3.3 bound
     - -
     - -
     - -
     - -
   * - :doc:`speed_grade`, first trial
     - all levels
     - 63b9e97
     - routed; flat and bound; outline over its bound
     - +30.3 flat, +14.1 bound
     - 0
     - +7.4 flat, -2.8 bound
     - 28 crossbar
     - 0
     - -
     - -
   * - :doc:`speed_grade`, second trial
     - all levels, ECO
     - 5cb68e1
     - routed with ECO; flat and bound
     - +42.1 flat, +5.2 bound
     - 0
     - +10.0 flat, -0.0 bound
     - 13 crossbar
     - 0
     - -
     - -
   * - :doc:`speed_grade`, third trial
     - all levels, ECO, A1
     - 5f9e634, ECO at 0513c49
     - routed with ECO and A1; flat and bound pass in every build
     - +42.1 flat, +3.2 bound
     - 0
     - +8.7 flat, +6.1 bound
     - 13 crossbar
     - 0
     - -
     - -
   * - REVISION mutants (``tb/README.rst``)
     - rx_pma_eco, rx_pma_a1
     - 5fae5a1
     - ``make bench-revision-mutants``, 26 of 26 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`release`, release 1.3, first run
     - all five configurations
     - e403411
     - whole sign-off from a fresh clone; the ECO revision failed ``frozen`` on release 1.2's exceptions, the top OPEN on its listed fault
     - +31.4 to +119.1
     - 0
     - +7.5 to +10.8
     - 0
     - 0
     - -
     - -
   * - :doc:`release`, release 1.3
     - all five configurations
     - 2423ef6
     - whole sign-off from a fresh clone; slice, crossbar, ECO revision and A1 PASS, the top OPEN on its listed fault; own checks and hand-off pass
     - +31.4 to +119.1
     - 0
     - +7.5 to +10.8
     - 0
     - 0
     - -
     - -
   * - :doc:`clock_tree`, releases 1.2 and 1.3
     - rx_pma, lane_pair
     - 08f7dec and 2423ef6
     - routed clock trees read back and the top's tree built again on its placed layouts with swapped views; no layout changed
     - -
     - -
     - +11.1 SerDes inputs in both
     - -
     - -
     - -
     - -
   * - :doc:`reset_trace`, release 1.3's bench
     - rx_pma
     - fc015f0
     - waveforms of ``+test=resets +seed=11`` with and without the planted fault ``reset_first_stage`` at 0.888 and 0.941 ns; the early release took an extra word on six lanes at 0.888 ns and moved no marker of the lane that sets the first read
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`reset_trace`, release sweep
     - rx_pma
     - 5f8c744
     - ``make bench-release-sweep``: the design passes at 32 of 32 shifts, an early and a late release caught at 32 of 32, at both grades; ``make bench-faults``: 24 of 24 fault runs caught
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`release`, release 1.3.1
     - all five configurations
     - e82b842
     - whole sign-off from a fresh clone at the release bars; all five SIGNOFF PASS with nothing pending, own checks and hand-off pass, final DEFs equal release 1.3's
     - +31.4 to +119.1
     - 0
     - +7.5 to +10.8
     - 0
     - 0
     - -
     - -
   * - :doc:`clock_tree`, release 1.4 first layouts
     - all levels
     - eb9c5bf
     - partitions unpadded, the top's tree by design: top's registers 268.9 ps midway at SS, skews 58.7 / 20.4 ps; loop room 65.9 ps under 66 and the crosstalk bound's hold -6.6 ps on scan inputs into the partitions; port budgets derived from these layouts and their ECO
     - +86.8 (top, flow)
     - 0
     - +11.1 (top, flow)
     - 0
     - 0
     - 9,177 (top)
     - 1,307.8 (top)
   * - :doc:`clock_tree`, release 1.4 final layouts
     - all levels
     - 3c5e036
     - budgets derived again, scan inputs held from the mean arrival: top's registers 277.2 ps midway, skews 57.7 / 24.8 ps, loop room 96.3 ps, crosstalk bound +20.5 / +6.1 ps, read-back +15.3 ps
     - +23.0 to +136.9 (sign-off)
     - 0
     - +9.2 to +11.2
     - 0
     - 0
     - 9,069 (top)
     - 1,305.9 (top)
   * - :doc:`clock_tree`, trial: routed hold margin 11 ps in the partitions
     - all levels
     - 3c5e036 with ``ROUTED_HOLD_MARGIN = 11``
     - dropped: 369 delay cells in each slice and 193 in the crossbar, and the top's registers at 305.3 ps midway
     - +109.0 (top, flow)
     - 0
     - +11.1 (top, flow)
     - 0
     - 0
     - 9,646 (top)
     - 1,370.6 (top)
   * - :doc:`clock_tree`, trial: slice's root at its balance point
     - all levels
     - 3c5e036 with the SRAM branches from the pin
     - dropped: slice view 134.9 to 178.0 ps and top 273.4 ps midway, but read loop +181.9 ps, loop room 54.4 ps, crosstalk hold +3.7 ps
     - +74.3 (top, flow)
     - 0
     - +11.2 (top, flow)
     - 0
     - 0
     - 9,343 (top)
     - 1,330.8 (top)
   * - :doc:`power_trace`, trial: SRAM branches of BUFx2
     - all levels
     - 7f91c21 with ``SRAM_CLOCK_TRUNK_CELL = BUFx2_ASAP7_75t_L``
     - dropped: slice's clock group 1,838.7 uW (release 1.3: 1,868.8), but flat setup +25.0 ps, loop room 57.7 ps and crosstalk hold -0.9 ps on the new top
     - +101.7 (top, flow)
     - 0
     - +11.2 (top, flow)
     - 0
     - 0
     - 9,019 (top)
     - 1,303.0 (top)
   * - :doc:`power_trace`, release 1.4 record
     - all five configurations
     - 7f91c21
     - ``signoff run --record`` on the development build: all five SIGNOFF PASS; clock power by class against release 1.3: slice +2.0 uW, crossbar -46.0 uW, top -81.7 uW, block -119.8 uW
     - +23.0 to +136.9
     - 0
     - +8.6 to +11.2
     - 0
     - 0
     - -
     - -
   * - :doc:`release`, release 1.4 candidate
     - all five configurations
     - 404208c
     - whole sign-off from a fresh clone at the release bars; all five SIGNOFF PASS with nothing pending, record compared, own checks and hand-off pass, final DEFs equal the development build's; not released, since the slice's clock group is 2.0 uW over release 1.3's
     - +23.0 to +136.9
     - 0
     - +8.6 to +11.2
     - 0
     - 0
     - -
     - -
   * - :doc:`mend`, the previous RTL under the new bench
     - rx_pma, rx_pma_eco
     - 08bc798 with the locked bench
     - ``mode_write``, ``resets``, ``reset_sweep`` at 0.888 and 0.941 ns: all twelve fail; on the mended RTL (134d6e2) all 48 runs of both builds pass
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`mend`, first layout of the mended base
     - all levels, ECO
     - cf3e11b
     - routed; the ECO's stage stops at its loop-room check, read loop +35.1 ps in the crosstalk bound
     - +111.8 (top, flow)
     - 0
     - +11.1 (top, flow)
     - 0
     - 0
     - 9,109 (top)
     - 1,318.9 (top)
   * - :doc:`mend`, the read loop's fan-in repaired alone
     - all four configurations
     - 8fa0e4f
     - ``signoff run --record``: all SIGNOFF PASS; loop +182.4 ps base, +33.8 ps ECO in the crosstalk bound; top's registers 303.3 ps midway
     - +26.4 to +123.5
     - 0
     - +8.4 to +11.2
     - 0
     - 0
     - -
     - -
   * - :doc:`clock_tree`, release 1.5: top's tree at 40 ps
     - all four configurations
     - ca4dda7 settings
     - ``signoff run --record``: all SIGNOFF PASS; top's registers 278.7 ps midway, top's clock group 2,057.1 uW, loop +194.4 ps; kept
     - +26.4 to +121.5
     - 0
     - +3.2 to +11.2
     - 0
     - 0
     - 9,042 (top)
     - 1,304.1 (top)
   * - :doc:`release`, release 1.5
     - all four configurations
     - 01edd0e
     - whole sign-off from a fresh clone at the release bars; all four SIGNOFF PASS with nothing pending, record compared, own checks and hand-off pass (least margin +10.2 ps), final DEFs equal the record run's build; released
     - +26.4 to +121.5
     - 0
     - +3.2 to +11.2
     - 0
     - 0
     - -
     - -
   * - :doc:`release`, release 1.5 with the locked register host
     - rx_pma, rx_pma_eco
     - 6db55ab
     - ``signoff run --only lock,design,bench`` and ``--only gatesim,faults`` on the release run's build: lock, design and bench pass in both; every bench test passes in both builds at both grades in the project's simulator (48 runs); gatesim and faults pass in both; at 9f52703, planted faults 18 of 18 runs caught and REVISION mutants 17 of 17
     - -
     - -
     - -
     - -
     - -
     - -
     - -
