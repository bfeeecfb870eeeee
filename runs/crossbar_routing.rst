Crossbar routing at 50% starting utilization
============================================

The crossbar signed off first at 43% starting utilization, on an outline
widened because 50% did not route. Three attempts at 50% were then judged at
global route. The third routes clean and is the crossbar as built.

Cause at 50%
------------

On the frozen RTL at 50% (48.7 x 126.9 um), global routing failed with 50,135
tracks of overflow. The vertical layers were over their capacity and the
horizontal ones were not::

   M2   79.56%    M3  108.76%    M4   79.09%    M5  110.40%    M6   70.26%
   [WARNING GRT-9012] 90% of the die asks for more than detailed routing can fill

The congestion map (red for vertical, blue for horizontal overflow) shows the
vertical overflow over the whole lower two thirds of the partition.

.. image:: ../doc/images/crossbar_congestion_frozen_rtl.png
   :width: 120

The partition is tall and narrow, and the data entered at the north edge
(lanes 0 to 7 and 24 to 31) and in the top 40 um of the west and east edges,
while the outputs leave at the south edge. Summing the global-route guides of
each net by the register that drives it (through buffers) gave the largest
vertical users: the input registers' broadcast to all 32 logical lanes, the
1,024 one-hot select registers, whose placement clustered in one corner, and
the selection logic that fills the height between them.

Attempts
--------

1. *Lanes in rows.* The data pins were moved to the west and east edges over
   the whole height, a row for each physical lane, so that the broadcast runs
   horizontally. Each output bit then collects from 32 rows across the whole
   height, and vertical use rose to 116% and 119%.
2. *Bits in rows.* The same edges, but each row holds one bit of every physical
   lane, so that the selection of bit ``b`` for every logical lane stays within
   row ``b``. Vertical use fell to 96% and the wire length by a quarter. The
   remaining vertical load is the select wires: each of the 1,024 selects runs
   along its logical lane's column through all 25 rows. Global routing still
   had 28,735 tracks of overflow against the reduced capacity, so this layout
   was not taken on. A detailed route of it was started and stopped after
   seven iterations at 4,452 violations.
3. *Factored selects.* With the pins of attempt 2, each logical lane's select
   is held as two one-hot fields, the block of eight physical lanes and the
   lane within it, so that 12 select wires run along a column instead of 32.
   The select registers fall from 1,024 to 384, and the mode register is kept
   once per block of eight lanes instead of once per lane. Vertical use fell
   to 67% and 64%, and detailed routing ended with no violation.

Two variants of attempt 3 were synthesized on the way. Blocks of four lanes
(eight blocks) were mapped by synthesis into a flat decode of all 32 selects,
and asked 104% of M3 and M5 again. Blocks of eight with one mode copy per
lane routed clean, but their 2,991 um2 of cells gave an outline of 44,627 um2,
over the specification's 44,600 um2.

.. image:: ../doc/images/crossbar_congestion.png
   :width: 120

The map of attempt 3 showed 106 congested gcell edges, all within a few
tracks. ``make pictures`` draws the map again from the current crossbar, so
the picture is now release 1.5's crossbar, with 16 congested gcell edges
(release 1.4's candidate: 8).

Results
-------

=====================  ==========  =========  =========  =========
figure                 frozen RTL  attempt 1  attempt 2  attempt 3
=====================  ==========  =========  =========  =========
M3 use                 108.8%      116.3%     96.3%      67.3%
M5 use                 110.4%      119.5%     96.0%      63.7%
all layers             92.0%       84.3%      69.4%      45.1%
overflow, tracks       50,135      83,966     28,735     121
wire length            476 mm      430 mm     361 mm     248 mm
cell area              2,954 um2   2,954 um2  2,954 um2  2,967 um2
router violations      not run     not run    stopped    0
=====================  ==========  =========  =========  =========

After detailed routing, attempt 3 had +26.5 ps of setup slack and +8.3 ps of
hold slack on the flow's own extraction. The outline at 50% is 48.9 x 126.9 um
for the crossbar and 299.1 x 149.0 um (44,571 um2) for the top.

The runs were made on the frozen RTL's synthesis (attempts 1 and 2) and on the
changed crossbar RTL (attempt 3) that the commit of this record brings in. The
testbench passes on the changed RTL (16 of 16 items of the sign-off's bench
check). The
change to the RTL follows the freeze; its reason is the global route at 50%
above. Every level is rebuilt from the new outline and signed off again.
