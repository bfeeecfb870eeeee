The top's own cells
===================

The top synthesizes to 5,001 cells, four slices and the crossbar among them,
and its signed-off layout places 18,121 of its own, against the estimate of
about 10,000. This record accounts for the added cells by class, removes those
that serve no timing, slew or hold need where their cause lies in the top, and
lists the rest with their cause.

All runs below were made on the layouts and views of the slice and crossbar
that signed off (crossbar at 43%), with the top rebuilt from its floorplan.
The top's stages are deterministic: the unchanged flow gave the signed-off
18,121 cells again. Counts come from the stage databases and the final
netlist, sorted by the names that each repair gives its cells, and each added
buffer is traced forward through buffers to the pins it feeds.

Cells by class
--------------

==========================================  ==========  =========
class                                       before      after
==========================================  ==========  =========
synthesized logic and registers             4,981       4,980
tie cells                                   3           3
port buffers (one at each port)             2,029       2,027
repeaters from timed placement              1,980       1,950
repeaters from repair after global route    1,822       1,769
rebuilt logic                               11          11
clock tree buffers                          153         155
hold buffers                                7,142       3,735
**placed cells**                            **18,121**  **14,630**
==========================================  ==========  =========

Taps and end caps (6,420) and fill and decap cells (36,697) are not placed
cells and are not counted. The after column has two clock buffers more, the
crossbar's delay chain below.

The hold buffers fed these endpoints:

==================================  ========  =======
endpoints                           before    after
==================================  ========  =======
``edge_out`` data (800 registers)   3,517     563
``edge_in`` data (1,024 registers)  3,391     2,946
scan inputs and outputs             152       134
other registers                     82        92
==================================  ========  =======

The repeaters served these nets, before the change:

===================================  ==============  ==================
nets                                 from placement  after global route
===================================  ==============  ==================
``ram_rdata``, slices to crossbar    667             1,015
``lane_number``, slices to crossbar  225             261
``spacing`` to the slices            121             94
scan chains and scan enable          595             109
SerDes words to the slices           68              10
other                                304             333
===================================  ==============  ==================

Hold at the ``edge_out`` registers
----------------------------------

The crossbar's output registers feed ``edge_out`` through its own
clock-to-output alone, and the tree clocked the crossbar's pin at the same
depth as the top's registers. With the hold buffers taken out of the clock
tree stage, ``edge_out`` met hold by only +1.5 ps at FF on estimated wires,
and by -6.8 ps on global routes. The repair then padded every bit to its
10 ps margin and beyond, and the signed-off layout held these paths with 33 to
84 ps to spare, here at FF on the routed layout::

   u_crossbar/clk                    69.0
   u_crossbar/xbar_data[190]        223.0   (5 hold buffers follow)
   u_edge_out.pcs_data[190]/D       291.6   required 207.8, slack 83.9 ps

The crossbar is now clocked 40 ps later at SS by a chain of two buffers at its
clock pin, which the hook after the tree picks by timing each trial chain
(136.3 to 178.5 ps at its pin). The ``edge_out`` paths then meet hold by
+23 ps at FF on estimated wires without any buffer. The crossbar's outputs lose the
same time: its scan outputs, timed in func at half the period, are now the
worst setup paths of the top.

Hold margin before routing
--------------------------

The repairs at the clock tree and global route stages kept 10 ps of hold in
hand on estimated wires. Those estimates put the port registers' clocks at FF
at 204 to 210 ps on the placement and at 216 to 223 ps on global routes, where
the routed layout has 196 ps. The later capture made about a thousand port
paths look short of hold, and once routed the worst of them met it by 15 ps
(``edge_in``) and 33 ps (``edge_out``). The
top's repairs before routing now keep no margin (-0.5 ps, which ends the
padding of ends that meet hold narrowly), and the repair after detailed
routing, which works on extracted wires, keeps its own 5 ps. It added 173 hold
buffers.

What stays
----------

The ``edge_in`` registers still need about three hold buffers each. Their
SerDes inputs have a minimum delay of 0 from the mean clock arrival, and the
reference register's clock path shares no common part with the capturing
register's in the timer. The 5% derates on the whole insertion delay then cost
about 26 ps at FF, beside 8 ps of uncertainty and 5.5 ps of hold time, against
a 13 ps input buffer. Clocking ``edge_in`` earlier does not pay: these
registers are half of the mean, which moves with them, and their paths into
the slices have only 29 ps of hold to give. A trial that hung the ``edge_in``
leaf buffers one tree level higher spread them from 321 to 370 ps at SS and
saved 75 cells at global route. A shorter tree at the top would, and its depth follows the
partitions' 225 ps insertion target.

The repeaters after global route are the router's own repair of nets into or
over hardened blocks for sharper edges (1,455 nets), which no limit asks for.
Taken out of the global-route database, all 1,817 of them left 5 pins at
343 ps against the 320 ps slew limit, and setup at SS went from +23.0 to
+62.1 ps. Their option belongs to the router's settings in ``tools/`` and is
not changed here.

The repeaters from placement serve setup. Without them setup at SS fell to
-1,155 ps. The ``ram_rdata`` nets of ``u_pair_0`` and ``u_pair_3``, half of
the 800, run over the neighbouring slice to reach the crossbar's pins, which
are set with the crossbar's outline. The port buffers are required by the sign-off at
every port.

Before and after
----------------

Each figure names the run that gave it. Placement, tree and global route are
the flow's stage databases, with slack read at one corner on global routes.
The final figures are the flow's own final report on extracted wires, and
the flat ones come from ``scripts/flat_timing.tcl`` on the routed levels.

==============================  ==========  =========
figure                          before      after
==============================  ==========  =========
cells after placement           9,044       9,044
cells after the clock tree      12,319      12,033
cells after global route        18,107      14,443
cells at the end                18,121      14,630
setup at SS, global route       +23.0 ps    +36.9 ps
hold at FF, global route        +8.8 ps     -0.5 ps
setup at SS, final report       +30.1 ps    +12.2 ps
hold at FF, final report        +5.2 ps     +9.9 ps
read loop, final report         +93.7 ps    +119.7 ps
setup at SS, flat               +26.7 ps    +19.4 ps
hold at FF, flat                +3.9 ps     +9.9 ps
clock skew across levels, flat  39.2 ps     80.2 ps
==============================  ==========  =========

Other trials, judged at the end: the hold margin change alone gave 15,662
cells, the crossbar's delay alone 16,793, and a 30 ps delay with no margin
15,004. The hold of -0.5 ps at global route is the aim before routing, not a
miss, and the final hold passes at both corners. The flat skew now spends
80 of its 100 ps, most of it on the crossbar's planned lag.

The changed top was not taken through the sign-off, and no GDS was made of
it outside the scratch build. These figures are estimates where they rest on
the SRAM's typical-only view. The top will be rebuilt on the reworked crossbar,
and the counts here should be read again then.
