Sign-off of the partitions
==========================

Both partitions were routed to GDS and run through the whole sign-off.
The first run of each found the items below; the second run passed.

Slice
-----

The first run failed hold at the fast corner by
1.3 ps on ``read_enable[1]`` into an SRAM's ``ren_in``, and three bench runs
failed, so coverage, mutants and gate simulation could not be judged:

::

   fail hold/func/FF: -0.001272 ns (at least 0), read_enable[1] to
        g_fifo[2].u_fifo.u_ram.u_sram/ren_in; 1 of 5750 endpoints miss

The constraints were read again on the extracted routed layout before the
routed repair, so that port budgets count from the register that the
sign-off picks, and the bench's sticky-flag bookkeeping and reset checks were
corrected. The run at commit ba73fe6 gave SIGNOFF PASS.

Crossbar
--------

The first run could not build the bench, because the crossbar's bench runs the
whole top and needs the SRAM model. With the model named, the run at commit
36de02b gave SIGNOFF PASS.

Figures
-------

=====================  ==========  ================
figure                 lane_pair   reorder_crossbar
=====================  ==========  ================
setup slack, SS        +25.6 ps    +18.2 ps
hold slack, FF         +10.2 ps    +10.2 ps
clock skew             15.5 ps     12.6 ps
placed cells           16,050      23,705
utilization, final     56.1%       50.5%
power, workload        40.1 mW     15.4 mW
static IR drop         0.39%       0.19%
=====================  ==========  ================

Figures that rest on the SRAM's typical-only view (the slice's timing and
power) are estimates. One control mutant survived in the slice's run:
``realigned_valid`` stuck at 1 in the lock unit's search condition, which no
run tells apart; it is listed as a weakness of the bench.
