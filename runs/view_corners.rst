Corner order of the timing views
================================

Why
---

The top is laid out and timed against the partitions' Liberty views, and the
hand-off gives the top's own views of each build. OpenSTA's
``write_timing_model`` writes the view of the corner that it is told, but a
session with several corners loaded gives every view the slow corner's
delays: the fast view then carries the slow clock-to-output, and a hold miss
at the level above stays hidden. A clock port's driving cell in the
constraints is counted into every arc as well.

The flow has written each view in a session of its own corner since release
1.0 (``flow/abstract.tcl``, called once per corner by the views' rules of the
``Makefile`` and of ``eco/eco.mk`` and ``eco/metal.mk``), from constraints
that leave out the driving cells (``PARTITION_VIEWS``). Until now no check
showed that the views that came out keep their corners apart.

The check
---------

``scripts/view_corners.py FOLDER LEVEL`` reads a level's slow, typical and
fast views and compares every delay arc: clock to output, input to output,
and the clock's least and most insertion delay. Each arc is taken at the
sharpest input edge and the first load of its table, the worst of its rise
and fall. The check fails unless each arc is shorter at FF than at TT and at
TT than at SS, each step by at least 5% of the SS value. It also fails where
a view is missing, an arc is in one view and not the other, no arc is found
in all three, or a table gives no value.

``make check-view-corners`` runs it on the routed views of the slice, the
crossbar and the base top, and is one of the own checks (``make
own-checks``); ``check-view-corners-eco`` and ``check-view-corners-a1`` run
it on the views of the ECO revision and of A1 within ``make eco-checks`` and
``make metal-checks``. The placed partitions' views, which only an early
start of the top uses (``VIEW_DIR=abstract``), are not checked.

Its bad case, ``tests/cases/view_corners_bad``, is three views of a small
partition whose fast view gives one output the slow corner's 322 ps of
clock-to-output and whose typical view lacks an output's arc.
``make test-view-corners`` (in CI) requires the check to fail and to name both
faults; it did so at commit 08f7dec::

   view corners: part: FAIL arc rising_edge of edge_out[2] from clk is in only one of slow and typical
   view corners: part: FAIL edge_out[0] (rising_edge from clk): fast 322.0 ps against typical 240.0 ps, less than 5% of the slow value apart

Results
-------

On the development build of commit 08f7dec (``make THREADS=7``, from an empty
build folder), all five sets of views passed. Least steps are the smallest
difference between neighbouring corners over all arcs of the level.

================  =====  ==================  ==================  ===========================
views             arcs   least step FF-TT    least step TT-SS    insertion delay FF/TT/SS
================  =====  ==================  ==================  ===========================
lane_pair         276    +18.7 ps            +33.4 ps            113.8 / 138.4 / 182.0 ps
reorder_crossbar  822    +24.7 ps            +45.5 ps            118.7 / 145.1 / 192.8 ps
rx_pma, base      932    +13.1 ps            +25.4 ps            203.9 / 240.8 / 312.3 ps
rx_pma, ECO       932    +13.2 ps            +25.4 ps            206.4 / 243.5 / 313.0 ps
rx_pma, A1        932    +13.1 ps            +25.4 ps            203.9 / 240.8 / 312.3 ps
================  =====  ==================  ==================  ===========================

The least steps fall on the insertion delays (``clk`` in the partitions,
``reg_clk`` in the top), whose wires make up a larger share than in the
registers' clock-to-output. In the slice's views the clock-to-output of the
first output arc reads 148.4 ps at FF and 249.2 ps at SS, so the fast view
does not carry slow delays, and the top's hold at FF is judged on the
partitions' fast delays.

What this does not show: the check compares corners with each other, not
with the flat timing of the partition's netlist and parasitics; that
comparison is the flat timing check's (``make check-flat-timing``).
