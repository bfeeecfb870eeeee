The top's clock and register power
==================================

Release 1.1 cut the top's own cells from 15,730 to 8,828 and its own power
from 11.75 mW to 8.93 mW, but the sign-off's ``power`` check gave more clock
power (1.91 to 1.94 mW) and more sequential power (4.28 to 4.39 mW) than
release 1.0. This record traces both rises to their cells. Release 1.0 is the
build of commit b35eca2 and release 1.1 the build of commit 208a294, each
with the sign-off run of its release.

Method
------

``make power-trace`` reads the layout, the typical-corner parasitics, the
port loads and the workload's activity that the sign-off's power check used
for a build, and times them again with OpenSTA at the typical corner. It then
lists every clock cell and register of the top with its internal, switching
and leakage power, the slew at its clock and data pins, and the load that its
output drives. The clock group is every cell that the clock ports reach
through buffers and gates, and the sequential group is every register, as
the power check groups them. A second pass sets every register pin other
than the clock pin to zero activity, which leaves the internal power that
the clock pin draws. ``scripts/power_trace.py`` adds the table up by class,
and fails unless both groups agree with the build's sign-off report within
1 uW. With ``POWER_BEFORE`` it compares two builds register by register.

::

   make power-trace POWER_BUILD=<release 1.1 build> POWER_LABEL="release 1.1" \
     POWER_BEFORE=<release 1.0 build> POWER_BEFORE_LABEL="release 1.0"

Both releases agreed to 0.1 uW with the sign-off::

   power trace: release 1.1 clock group 1942.5 uW, sign-off 1942.5 uW, agree
   power trace: release 1.1 sequential group 4390.9 uW, sign-off 4390.9 uW, agree
   power trace: release 1.0 clock group 1905.0 uW, sign-off 1905.0 uW, agree
   power trace: release 1.0 sequential group 4283.2 uW, sign-off 4283.2 uW, agree

Results
-------

Power in uW at the workload. Leaf buffers drive register clock pins, the
partition clock feed serves the partitions' clock pins alone (the leaf
buffers at the slices and the crossbar's delay chain with its leaf buffer),
and root and trunk buffers drive other clock buffers.

=============================  =====  =======  =====  =======  ======
class                          cells  1.0      cells  1.1      change
=============================  =====  =======  =====  =======  ======
root and trunk buffers, clk    29     490.6    39     556.1    +65.4
leaf buffers, clk              104    1,337.1  103    1,318.6  -18.6
partition clock feed, clk      7      62.6     6      60.5     -2.0
reg_clk tree                   19     14.6     9      7.2      -7.4
clock gates                    2      0.1      2      0.1      0.0
**clock group**                161    1,905.0  159    1,942.5  +37.4
``u_edge_in`` registers        1,032  2,293.2  1,032  2,398.7  +105.5
``u_edge_out`` registers       832    1,641.5  832    1,643.6  +2.1
``u_read_control`` registers   128    169.1    128    169.1    0.0
``u_register_port`` registers  184    168.4    184    168.5    +0.1
reset registers                10     11.0     10     11.0     0.0
**sequential group**           2,186  4,283.2  2,186  4,390.9  +107.7
=============================  =====  =======  =====  =======  ======

The registers split as follows, in uW:

==============================  =======  =======  ======
part                            1.0      1.1      change
==============================  =======  =======  ======
internal, at the clock pin      2,299.0  2,299.2  +0.2
internal, the rest              1,602.0  1,598.5  -3.5
switching of the outputs        376.5    487.5    +111.0
leakage                         5.7      5.7      0.0
==============================  =======  =======  ======

Every register has the same cell in both releases, so none was resized or
swapped to another threshold, and every register output has the same
activity. The mean slew at the registers' clock pins is 14.9 ps in release
1.0 and 14.8 ps in release 1.1.
The data pins are slower in release 1.1 (``u_edge_in`` 13.9 to 18.7 ps mean,
``u_edge_out`` 13.2 to 17.0 ps), because the SerDes bits now pass a delay
cell and an RVT port buffer, but the registers' internal power fell by
3.3 uW, so the data slew is not a cause.

Cause of the sequential rise
----------------------------

The whole rise is switching power at the ``u_edge_in`` outputs, +108.8 uW.
Each of these registers drives, from its inverted output, the inverter to
the slice's SerDes input and the next register's scan input, and its output
toggles 5.3e8 times a second on average, the most of any register in the top.

==========================  =====  =====  =====  ======  ===============
output, 1.0 to 1.1          count  1.0    1.1    change  wire cap (fF)
==========================  =====  =====  =====  ======  ===============
buffered to direct          248    31.3   120.6  +89.3   66 to 623
direct in both              755    194.1  209.3  +15.1   560 to 680
other                       29     6.5    10.9   +4.4
==========================  =====  =====  =====  ======  ===============

In release 1.0, 248 of these outputs drove a buffer placed beside the
register, which took the long wire and its switching into the
combinational group. Of the 260 buffers on ``u_edge_in`` outputs, 170 were
kept from timed global placement, 10 came from setup repair before and after
the tree, 59 from slew repair (57 of them after global route, where the
router's noise cures worked), 19 from hold repair, and 2 were port buffers.
Release 1.1 keeps no buffer from timed placement, repairs only failing paths
and turns the noise cures off (*Runs*, the top's own cells), so the registers
drive the wires themselves. The buffers drew 225.5 uW, and the registers now spend
89.3 uW on the same nets, a net saving of about 136 uW that the group figures
show as a rise in the sequential group and a larger fall in the
combinational one. The other 755 outputs carry 21% more wire on a placement
whose registers moved 7.3 um on average and 4.2 um at the median (Manhattan),
for +15.1 uW.

Cause of the clock rise
-----------------------

The clock tree of release 1.1 has ten more trunk buffers. Both releases build
the tree with the same settings (BUFx12f with a BUFx16f root, clusters of 24
sinks within 16 um, a skew bound of 25 ps) on the same 2,129 sinks of
``clk``. The tree builder reported 138 buffers in 10 levels for release 1.0,
and 147 in 11 levels for release 1.1.

The leaf level is nearly the same (103 leaf buffers at registers against 104,
1,044 fF of register clock pins in both, 272 fF of wire against 269), but
release 1.1 drives the leaves from 19 trunk buffers, most with 4 to 7 leaves
each, where release 1.0 used 12, most with 8 to 11. A BUFx12f in the trunk
draws about 6.2 uW of internal power at 1.0625 GHz nearly whatever it drives, so
the ten extra buffers cost +62.0 uW of internal power and +3.3 uW of
switching. The lighter trunk gives the leaf
buffers sharper inputs (31.6 ps to 22.5 ps mean), which cuts their internal
power by 20.0 uW.

The smaller changes:

- The ``reg_clk`` tree was built with 9 buffers in 3 levels instead of 19 in
  5, -7.4 uW.
- The crossbar's lag of 20 ps takes one BUFx6f instead of two, -3.0 uW of
  internal power.
- The partitions' clock pins load the top's tree with 22.09 fF instead of
  19.74 fF (2.79 fF in each slice instead of 2.58, 10.91 fF at the crossbar
  instead of 9.41), which costs +1.2 uW of switching in the leaf buffers and
  the crossbar's delay chain. Both totals are included in the classes above.

What was not traced
-------------------

- The tree builder's choice of a finer upper tree was not traced to one
  input. Its command is unchanged, and what changed under it is the
  placement of the registers and the partitions' timing views. No trial
  rebuilt the tree.
- The 21% longer wires at the 755 ``u_edge_in`` outputs that drove no buffer
  in either release were not traced to placement or scan order.
- The combinational group (5.56 mW to 2.59 mW) is not broken down here.
- Only the functional mode at the typical corner under the workload's
  activity was traced, as the power check computes it.
- The clock pin's share of a register's internal power is what the register
  draws with no other pin switching. Internal power that depends on the
  states of several pins at once is counted with the rest.
- Release 1.2 was not traced, since no build of it with a power check
  existed. Its spare flip-flops will appear as a class of their own in the
  register table, and their clock load in the leaf buffers.

Clock power by level
--------------------

``make power-trace-levels`` runs the same trace on the power check of every
level, the slice, the crossbar and the top, and sorts each level's clock
power into classes:

=====================  ======================================================
class                  cells and power
=====================  ======================================================
leaf buffers           tree cells that drive register clock pins
trunk                  the root and the tree cells above the leaves
feeds and chains       at the top, tree cells that reach only partition clock
                       pins, and the designed chains at the crossbar's pin
                       (``crossbar_clock_delay_*``) and at the slices' pins
                       (``u_pair_N_clock_delay_*``); in the slice, the SRAM
                       branches (``sram_clock_buffer_*``); in release 1.3, the
                       pad buffer in front of each partition's root
                       (``clock_pad_buffer_*``)
clock gates            the integrated clock gates
wire                   switching power of the clock nets' wire capacitance
register clock pins    the registers' internal power at their clock pin
=====================  ======================================================

A clock cell's switching power is split between the pins on its net and the
net's wire in proportion to their capacitance. The timer computes it from
their sum, so the split is exact, and the other classes keep the switching
into pins. The first five classes must add up to the sign-off's clock group
and the registers to its sequential group, within 1 uW at every level, or
the target fails. The totals count each level as often as the top places
it, the slice four times, as the sign-off adds the partitions into the top's
macro power. A level needs the views of the macros that its layout holds
(the slice's SRAMs, the top's partitions) among the power check's
``macro*.lib``. The crossbar holds no macro and needs none.

::

   make power-trace-levels POWER_BUILD=<build> POWER_LABEL="<name>" \
     POWER_BEFORE=<earlier build> POWER_BEFORE_LABEL="<earlier name>"

Each level and build is a job of its own on one thread, ``THREADS`` at a
time. The crossbar takes five to six minutes, two passes of the timer's
power computation, the slice about a minute and the top 15 s. The tables
and the comparison go to ``build/checks/power_trace/levels/summary.txt``.

Release 1.3's sign-off run, traced as both builds, agreed with the sign-off
at every level::

   power trace: after lane_pair clock group 1868.8 uW by class, sign-off 1868.8 uW, agree
   power trace: after lane_pair sequential group 3557.4 uW by class, sign-off 3557.4 uW, agree
   power trace: after reorder_crossbar clock group 1892.7 uW by class, sign-off 1892.7 uW, agree
   power trace: after reorder_crossbar sequential group 5445.9 uW by class, sign-off 5445.9 uW, agree
   power trace: after rx_pma clock group 2046.2 uW by class, sign-off 2046.2 uW, agree
   power trace: after rx_pma sequential group 4660.5 uW by class, sign-off 4660.6 uW, agree

Its clock power by level, in uW at the workload, with the cells of each
class in parentheses:

====================  ===============  ================  ===============  ==========
class                 lane_pair        reorder_crossbar  rx_pma           all levels
====================  ===============  ================  ===============  ==========
leaf buffers          1,024.7 (195)    1,364.3 (115)     1,268.6 (112)    6,731.8
trunk                 357.2 (36)       251.1 (12)        430.4 (47)       2,110.2
feeds and chains      220.0 (29)       2.4 (1)           55.8 (9)         938.2
clock gates           31.6 (26)        0.0               0.1 (2)          126.3
wire                  235.4            274.9             291.3            1,507.8
**clock group**       1,868.8          1,892.7           2,046.2          11,414.3
register clock pins   1,576.1 (2,730)  2,474.0 (2,160)   2,441.2 (2,194)  11,219.8
**clock power**       3,445.0          4,366.7           4,487.5          22,634.1
====================  ===============  ================  ===============  ==========

The feeds and chains split as follows. In the slice, the four SRAM branches
take 215.1 uW (28 buffers) and the pad 4.9 uW. The crossbar's pad takes
2.4 uW. At the top, the buffers that reach only the slices' pins take
38.5 uW (5), the one that reaches only the crossbar's chain 7.1 uW, the
crossbar's chain 7.0 uW (1) and the chains at ``u_pair_2`` and ``u_pair_3``
3.3 uW (2). The top's ``reg_clk`` tree takes 13.8 uW of the leaf and trunk
classes, and its 66 registers 5.0 uW at their clock pins.

Release 1.3 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-trace-levels`` on the sign-off runs of release 1.4's final
layouts (the record run on the development build at commit 7f91c21) against
release 1.3's release run, in uW at the workload. Every level agreed with its
sign-off groups within 1 uW in both builds:

====================  ==================  ==================  ==================  ==================
class                 lane_pair           reorder_crossbar    rx_pma              all levels
====================  ==================  ==================  ==================  ==================
leaf buffers          1,024.7 / 1,039.1   1,364.3 / 1,361.0   1,268.6 / 1,298.2   6,731.8 / 6,815.7
trunk                 357.2 / 361.0       251.1 / 216.0       430.4 / 318.1       2,110.2 / 1,978.1
feeds and chains      220.0 / 198.1       2.4 / 0.0           55.8 / 77.1         938.2 / 869.7
clock gates           31.6 / 31.6         0.0 / 0.0           0.1 / 0.1           126.3 / 126.6
wire                  235.4 / 240.9       274.9 / 269.6       291.3 / 271.0       1,507.8 / 1,504.4
**clock group**       1,868.8 / 1,870.8   1,892.7 / 1,846.7   2,046.2 / 1,964.5   11,414.3 / 11,294.5
register clock pins   1,576.1 / 1,575.4   2,474.0 / 2,473.7   2,441.2 / 2,441.0   11,219.8 / 11,216.2
**clock power**       3,445.0 / 3,446.2   4,366.7 / 4,320.4   4,487.5 / 4,405.5   22,634.1 / 22,510.7
====================  ==================  ==================  ==================  ==================

The block's clock group falls by 119.8 uW, the crossbar's by 46.0 uW and
the top's by 81.7 uW. The slice's rises by 2.0 uW (0.1%), and its clock
power with the register clock pins by 1.2 uW:

- The pad buffer (4.9 uW) is gone, and the SRAM branches take 198.1 uW in
  22 buffers against 215.1 uW in 28, since they now start at the root
  without the pad's delay in front of them.
- The tree builder's tree on the new placement, whose budgets changed,
  has a second buffer at its first level (``clkbuf_1_1_0_clk``, 12.1 uW)
  and its leaves draw 14.4 uW more with 7.3 uW more wire, which takes back
  the rest.
- SRAM branches of BUFx2 in place of BUFx4f brought the slice's group to
  1,838.7 uW, but the top built on those views lost the read loop's room
  for the ECO, so that layout was dropped (*Runs*, the top's clock tree,
  release 1.4 trials).

At the top, the trunk falls from 47 to 23 cells (the tree is eight or nine
buffers deep, not ten or eleven), the crossbar's chain of seven BUFx4f takes
25.0 uW against 7.0 uW for the single buffer of release 1.3 and 7.1 uW for
the tree's buffer that fed it, and the slices' feed 52.1 uW (6 cells) against
38.5 uW (5). Release 1.3's slice chains (3.3 uW) are gone, and the leaf count
stays at 111 (112). The crossbar loses its pad (2.4 uW) and four trunk
buffers.

What the levels do not trace
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs' internal power at their clock pins is in the macro group, not
  among the register clock pins.
- The switching power of the net from the clock port to the first cell has
  no driving cell in the timer and is in no group.
- A buffer's internal power depends on its load and slew, and stays with
  its class. Only switching power is split off as wire.
- The totals take each slice's power from the slice's own sign-off run under
  its own activity, not from the four slices in the top.
- The chains and pads are found by name. Under another name, a chain that
  reaches only partition pins still counts as a feed, but a pad would count
  as trunk.

Release 1.3 against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-trace-levels`` on the sign-off runs of release 1.5's layouts
(the record run at the settings of commit ca4dda7), in uW at the workload,
against release 1.3's figures above. Every level agreed with its sign-off
groups within 1 uW. The slice's layout is release 1.4's candidate's, so its
figures are too:

====================  ==================  ==================  ==================  ==================
class                 lane_pair           reorder_crossbar    rx_pma              all levels
====================  ==================  ==================  ==================  ==================
leaf buffers          1,024.7 / 1,039.1   1,364.3 / 1,349.7   1,268.6 / 1,332.2   6,731.8 / 6,838.5
trunk                 357.2 / 361.0       251.1 / 256.0       430.4 / 353.7       2,110.2 / 2,053.7
feeds and chains      220.0 / 198.1       2.4 / 0.0           55.8 / 76.4         938.2 / 868.9
clock gates           31.6 / 31.6         0.0 / 0.0           0.1 / 0.1           126.3 / 126.6
wire                  235.4 / 240.9       274.9 / 267.0       291.3 / 294.7       1,507.8 / 1,525.4
**clock group**       1,868.8 / 1,870.8   1,892.7 / 1,872.7   2,046.2 / 2,057.1   11,414.3 / 11,413.2
register clock pins   1,576.1 / 1,575.4   2,474.0 / 2,476.3   2,441.2 / 2,441.0   11,219.8 / 11,218.7
**clock power**       3,445.0 / 3,446.2   4,366.7 / 4,348.9   4,487.5 / 4,498.1   22,634.1 / 22,631.8
====================  ==================  ==================  ==================  ==================

The block's clock group is 1.1 uW under release 1.3's, but the slice's is
2.0 uW over it and the top's 10.9 uW. The top's tree on the mended top has
160 clock cells (release 1.3: 149); its leaf buffers take 63.6 uW more and
its trunk 76.7 uW less. With the tree builder at a
skew limit of 30 ps on the same placement the top's clock group was
2,100.7 uW (*Runs*, the top's clock tree, release 1.5).
