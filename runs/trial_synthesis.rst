Trial synthesis of the slice and the choice of P
================================================

The slice was synthesized alone at the slow corner (RVT, LVT and SLVT, the
SRAM's typical view derated) at commit 8bf1e79, once for each number of marker
positions ``P`` compared per cycle. Timing was met at 941 ps by the
synthesizer's estimate in every case.

===  ======  =========
P    cells   registers
===  ======  =========
1    9,415   2,531
5    10,160  2,563
10   11,127  2,603
15   12,012  2,643
20   13,002  2,683
25   14,053  2,723
===  ======  =========

The counts exclude the 4 SRAMs and the 26 clock gates. The runs at P = 1, 10,
15 and 20 came before a lock-unit change of about 20 cells; P = 5 and 25 were
run again after it.

Each step of ``P`` costs about 200 cells, not the 1,400 that the plan assumed,
because one comparator is a 50-bit equality on a window that the realigner
already provides. Per unit at P = 5:

============  =====  ===================
unit          plan   trial synthesis
============  =====  ===================
gearbox       2,000  about 1,825
bit_demux     100    about 203
lane_lock     1,350  about 670
deskew_fifo   400    about 224 and SRAM
============  =====  ===================

The plan expects scan, clock gating, buffering and hold repair to add about a
quarter to the logic. From 14,053 cells at P = 25 that gives about 17,800
placed cells, the nearest that any P in 1 to 25 comes to the planned 21,000.
``P`` is therefore set to 25. Lock then takes at most two marker periods
instead of six, and throughput is unchanged.

Not checked in this run: placement, and the effect of keeping every register
in synthesis, which adds a few percent.
