The top's clock tree
====================

The core clock enters the top at ``clk`` on the north edge, at (149.5,
148.8) um. The tree step builds one tree from it to the top's 2,128
registers and to the clock pins of the four slices and the crossbar, and
balances each partition's pin against the insertion delay that the
partition's timing view gives. The top's clock tree hook then clocks the
crossbar 20 ps late with a short chain at its pin and, in release 1.3, brings
the slices' pins to one arrival (``SLICE_CLOCK_CELLS``). Release 1.2 here is
the release run of commit 08f7dec and release 1.3 the release run of commit
2423ef6. Both layouts were read as they are, and no layout, setting or
constraint was changed.

The top's tree came out deeper in release 1.3 because the tree builder
balanced the top's registers against the slices, whose views give an
insertion delay about 50 ps longer than in release 1.2. The slices' insertion
grew at their clock root: the root moved beside the clock pin
(``CLOCK_ROOT_AT_PIN``, second trial of *Runs*, faster speed grade), and the
slice's latency aim then put a BUFx2 in front of it. Neither the crossbar's
lag, nor the slices' balancing chains, nor routing or repair added depth to
the top's registers. The hand-off read-back's +2.2 ps is the hold slack of
``serdes_valid[6]`` at FF without the input drivers that the constraints
assume, counted from the midpoint of the view's insertion delay. In the top's
timing every SerDes input holds by at least 11.1 ps, as in release 1.2.

What the figures measure
------------------------

The records compared figures of two kinds. The late arrival counts the 5%
late derate on every cell and wire of the tree. The midway arrival lies
halfway between early and late, about the arrival without derates, and is
the mean clock arrival from which the constraints count the port budgets.
Every figure below is a mean over the top's 2,128 register clock pins of
``clk`` at SS, partitions left out, in flat timing.

========  ===============  ============  ==========================================================
figure    kind             release       run that made it
========  ===============  ============  ==========================================================
280.8     midway           1.2           flat timing of the release 1.2 run (``port budgets count
                                         from the top's mean clock arrival``)
302.4     late             1.2           port-budget script of commit 2423ef6 on the flat files of
                                         the release 1.2 run (this record)
367.1     midway           second trial  port budgets on the second trial's layouts, commit 5cb68e1
393.3     late             second trial  the same run
370.3     midway           1.3           flat timing of the release 1.3 run
396.7     late             1.3           port budgets of the release 1.3 run (``top (rx_pma):
                                         registers' mean clock arrival``)
========  ===============  ============  ==========================================================

The 116 ps between 396.7 and 280.8 ps sets a late mean against a midway
mean. The derates put the late mean 21.6 ps above the midway mean in release
1.2 and 26.4 ps above it in release 1.3. Compared like for like, the top's
registers came 94.3 ps later (late) and 89.5 ps later (midway); in the second
trial, 90.9 and 86.3 ps. The sign-off's mean clock arrival of ``clk``
rose from 283.2 to 380.9 ps at SS (97.7 ps), from 216.8 to 292.6 ps at TT
and from 180.1 to 243.1 ps at FF.

No record derives the figure of about 80 ps, and no like-for-like figure of
the top's registers at SS gives it. It matches the rise of the partitions'
registers in the second trial (crossbar 321.1 to 403.1 ps, slices 285.0 to
292.6 ps against 367.0 to 382.2 ps, rises of 76.4 to 89.6 ps, late at SS in
flat timing), and the sign-off's rise at TT (75.8 ps). Which of these the
records meant cannot be told from them.

``scripts/clock_tree_levels.tcl`` times a level with its partitions' views
and the parasitics that flat timing read. Its means of the top's registers
agree with flat timing to 0.1 ps in both releases (late 302.4 and 396.7 ps,
midway 280.8 and 370.3 ps at SS, 177.4 and 234.0 ps at FF), so it stands for
flat timing on the top's tree.

The routed trees
----------------

Net level 0 is the net of the ``clk`` port, and a tree cell on net level n
drives a net of level n + 1. Each row gives the nets of a level with their
routed wire, the cells and pins that they drive, and the mean late arrival at
those cells' inputs or at the registers, at SS and FF, with the constraints'
drivers at the ports as flat timing reads them.

Release 1.2:

=====  ====  ========  ======================================  ======  =====
level  nets  wire, um  loads                                   SS      FF
=====  ====  ========  ======================================  ======  =====
0      1     4.5       root BUFx16f                            6.4     3.4
1      1     170.2     3 BUFx12f                               45.0    27.4
2      3     253.2     7 BUFx12f                               80.2    48.5
3      7     382.6     5 BUFx12f, crossbar's BUFx6f,           133.7   81.9
                       4 slice pins
4      6     183.6     6 BUFx12f, crossbar pin                 168.4   107.9
5      6     183.0     7 BUFx12f                               194.2   124.8
6      7     194.8     9 BUFx12f                               217.0   139.4
7      9     466.0     19 BUFx12f                              242.3   154.5
8      19    617.3     116 BUFx12f                             273.9   174.1
9      116   1,967.5   7 BUFx12f, 2,112 registers              302.4   190.1
10     7     46.4      16 registers                            298.6   183.4
=====  ====  ========  ======================================  ======  =====

Release 1.3:

=====  ====  ========  ======================================  ======  =====
level  nets  wire, um  loads                                   SS      FF
=====  ====  ========  ======================================  ======  =====
0      1     53.6      root BUFx16f                            22.3    11.8
1      1     210.5     2 BUFx12f                               75.0    46.5
2      2     227.2     5 BUFx12f                               118.3   73.3
3      5     89.9      2 BUFx12f, 2 slice chains' BUFx2,       147.4   91.2
                       2 slice pins
4      4     91.2      1 BUFx12f, crossbar's BUFx4f,           189.4   118.5
                       2 slice pins
5      2     213.1     2 BUFx12f, crossbar pin                 245.7   162.3
6      2     97.4      3 BUFx12f                               279.5   181.2
7      3     142.3     5 BUFx12f                               305.9   196.3
8      5     230.4     15 BUFx12f                              334.7   212.8
9      15    502.9     93 BUFx12f                              365.9   231.5
10     93    1,742.0   17 BUFx12f, 1,845 registers             394.6   248.0
11     17    304.3     283 registers                           410.1   262.4
=====  ====  ========  ======================================  ======  =====

Release 1.3's tree has fewer cells (149 against 181) and less wire (3,904.9
against 4,469.0 um), yet its registers lie behind 10 or 11 buffers instead
of 9 or 10. The tree builder put the root 53.6 um of wire from the port, at
(181.5, 126.8) um, where release 1.2's root stood beside the port at (146.8,
147.8) um, which costs 15.9 ps at SS before the root. The root's net then
runs 210.5 um to two buffers at x = 77.5 and 243.9 um, reached 30 ps later
than release 1.2's first level. The buffers of level 5 are reached at 245.7
ps against 194.2 ps, and from there on the stages take 23 to 34 ps in both
releases.

The partitions' clock pins stand at the same places in both releases, on
the north edge of each partition. The view's insertion delay is given at SS,
rise, at the sharpest edge.

==========  ==============  ==============  ================  ==============  ================
pin         place, um       1.2: level, SS  1.2: insertion    1.3: level, SS  1.3: insertion
==========  ==============  ==============  ================  ==============  ================
u_pair_0    (22.9, 138.6)   3, 109.2        134.2 to 182.0    3, 147.2        172.9 to 231.2
u_pair_1    (84.4, 138.6)   3, 108.7        134.2 to 182.0    3, 143.5        172.9 to 231.2
u_crossbar  (149.6, 138.6)  4, 125.6        160.0 to 185.2    5, 215.5        155.2 to 174.7
u_pair_2    (214.7, 138.6)  3, 101.7        134.2 to 182.0    4, 153.6        172.9 to 231.2
u_pair_3    (276.2, 138.6)  3, 107.2        134.2 to 182.0    4, 152.5        172.9 to 231.2
==========  ==============  ==============  ================  ==============  ================

Each partition's pin arrival plus the most of its view's insertion lands
just before the top's registers: 283.7 to 310.8 ps against 290.8 to 319.2 ps
in release 1.2, and 374.8 to 390.2 ps against 388.7 to 414.4 ps in release
1.3. The tree builder balances the top's registers against these sinks.

The crossbar's 20 ps lag is one buffer at its pin in both releases, a BUFx6f
in release 1.2 and a BUFx4f in release 1.3, which delays the pin by 24.7 and
30.6 ps at SS on the routed layout. The hook adds it after the tree is built,
and it moves the crossbar's pin alone. In release 1.3 the tree builder
reaches the crossbar's pin, 32 um from the root, through a path that runs
west to x = 77.5 um and back::

   u_crossbar/clk (reorder_crossbar) at (149.6, 138.6) um, net level 5, late 215.5 ps, ...
     clkbuf_0_clk                       BUFx16f_ASAP7_75t_L    at (181.5, 126.8)   late   22.3 ps, drives  210.5 um to 2 pins
     clkbuf_1_0__f_clk                  BUFx12f_ASAP7_75t_L    at (77.5, 148.4)    late   76.8 ps, drives  145.8 um to 3 pins
     clkbuf_2_0__f_clk                  BUFx12f_ASAP7_75t_L    at (156.4, 142.4)   late  125.6 ps, drives   84.0 um to 2 pins
     clkbuf_leaf_4_clk                  BUFx12f_ASAP7_75t_L    at (178.6, 140.0)   late  160.2 ps, drives   30.7 um to 1 pins
     crossbar_clock_delay_0             BUFx4f_ASAP7_75t_L     at (148.8, 140.3)   late  184.9 ps, drives    2.0 um to 1 pins

The slices' balancing chains of release 1.3 are one BUFx2 at ``u_pair_2``
and ``u_pair_3``, about 20 ps each (``u_pair_2``: 111.7 ps at the leaf's
input, 133.1 ps at the chain's, 153.6 ps at the pin).

The tree step's reports
-----------------------

The tree builder's summary of ``clk`` in the tree step's log, on estimated
wires, before the hook:

=====================================  ================  ================
figure                                 release 1.2       release 1.3
=====================================  ================  ================
clock buffers                          180               146
leaf buffers                           124               111
path depth                             3 to 10           3 to 11
latency, pins and registers            101.6 to 298.0    130.2 to 392.4
skew of the built tree                 16.0              21.7
wire                                   4,360 um          3,731 um
=====================================  ================  ================

The hook's lines give the partitions' pins as the tree builder left them,
and the registers' mean after the chains, which lie on no register's path.
Its mean counts the 66 registers of ``reg_clk`` as well. Release 1.2::

   clock: the tree reaches the crossbar at 111.2 ps, aimed at 131.2 ps
   clock: the crossbar behind 1 of BUFx6f_ASAP7_75t_L at 131.3 ps
   clock: registers at 302.0 ps on average, SRAMs aimed at 272.0 ps

Release 1.3::

   clock: the tree reaches the crossbar at 209.2 ps, aimed at 229.2 ps
   clock: the crossbar behind 1 of BUFx4f_ASAP7_75t_L at 230.8 ps
   clock: u_pair_0 reached at 159.4 ps, the latest slice at 159.4 ps
   clock: u_pair_1 reached at 155.5 ps, the latest slice at 159.4 ps
   clock: u_pair_2 reached at 136.7 ps, behind 1 of BUFx2_ASAP7_75t_L at 156.5 ps, the latest slice at 159.4 ps
   clock: u_pair_3 reached at 136.8 ps, behind 1 of BUFx2_ASAP7_75t_L at 156.6 ps, the latest slice at 159.4 ps
   clock: registers at 398.7 ps on average, SRAMs aimed at 368.7 ps

Cause
-----

``scripts/clock_tree_trial.tcl`` builds the tree again on a build's placed
top, with the flow's preparation and options, and reads each partition's
views from a chosen build. Nothing is written back. With each release's
views it gives the tree step's figures of that release exactly, so the
builder repeats itself. Swapping the views between the releases then moves
the top's registers by the slices' insertion delay. In the table,
"insertion of 1.3" means release 1.2's slice views with only their insertion
delay tables taken from release 1.3, and the other way round. The registers'
mean is late at SS on estimated wires, right after the tree builder.

============  ===================  ==========  ================  =====  ==================
placed top    slice views          crossbar    latency           depth  registers' mean
============  ===================  ==========  ================  =====  ==================
1.2           1.2                  1.2         101.6 to 298.0    10     308.0
1.2           1.2                  1.3         111.9 to 315.6    11     323.4
1.2           1.2, insertion 1.3   1.2         108.0 to 350.6    12     359.4
1.2           1.3                  1.2         104.7 to 358.4    12     372.0
1.2           1.3                  1.3         125.6 to 386.7    12     401.7
1.3           1.2                  1.2         118.6 to 317.6    10     329.4
1.3           1.2                  1.3         125.0 to 322.0    10     332.8
1.3           1.3, insertion 1.2   1.3         112.1 to 312.2    10     324.5
1.3           1.3                  1.2         129.0 to 392.9    11     408.1
1.3           1.3                  1.3         130.2 to 392.4    11     407.5
============  ===================  ==========  ================  =====  ==================

On release 1.3's placed top, release 1.2's slice insertion alone brings the
registers from 407.5 to 324.5 ps (83.0 ps), with the path depth back at 10.
On release 1.2's placed top, release 1.3's slice insertion alone moves them
from 308.0 to 359.4 ps (51.4 ps). The crossbar's views move them by -0.6 to
+29.7 ps, and release 1.3's placed top with release 1.2's views by 21.4 ps,
so the slices' insertion delay is the main cause. The tree builder's
choices behind the larger shift on release 1.3's top (83.0 against 51.4 ps)
were not traced.

The slice's insertion grew at its root. The same script, run on the slice
without drivers at its ports, as its views are written, gives:

=============================================  ===================================  ===================================
figure, late at SS                             release 1.2                          release 1.3
=============================================  ===================================  ===================================
root buffer                                    BUFx16f at (22.7, 57.9) um           BUFx16f beside the pin
between the pin and the root                   70.4 um of wire                      a BUFx2 at (20.3, 125.1) um
input of the BUFx2                             -                                    0.1
input of the root                              6.6                                  34.4
first level of the register tree, BUFx12f      41.2                                 89.0
registers, least / mean / most                 170.4 / 181.2 / 191.1                211.8 / 232.8 / 242.8
registers behind (net level)                   5                                    6
view insertion, least / most                   134.2 / 182.0                        172.9 / 231.2
registers' mean with a BUFx4 at the pin        210.2                                238.8
tree step's estimate with that BUFx4           220.7                                205.6, and 226.9 with the BUFx2
=============================================  ===================================  ===================================

The registers came 51.6 ps later, and 47.8 ps of it lies before the first
level of the register tree. The BUFx2, which drives the root and the first
cells of the four SRAM branches, takes 34.3 ps. The root's stage takes 20.0
ps more than in release 1.2, because the root now drives its first level
from the north edge, about 69 um from where the tree builder had put it.
Against these, the 6.5 ps that the wire from the pin to the root took in
release 1.2 is gone. The view's most insertion is the latest register's
arrival without derate (242.8 / 1.05 = 231.2 ps), and its least lies near
an SRAM pin's early arrival without derate.

The slice's latency aim (``CLOCK_LATENCY_TARGET``, 225 ps) is met on the
slice's own constraints, which drive its clock pin with a BUFx4 cell. In
release 1.2 that driver took about 29 ps to charge the 70 um of wire from the
pin to the root (210.2 against 181.2 ps), and about 6 ps once the root stood
beside the pin (238.8 against 232.8 ps). The aim therefore asked for a BUFx2
that replaced the driver's delay. In the hierarchy the top's tree drives the
pin with a BUFx12f, so the driver's delay never existed there, and the BUFx2
and the longer root stage stay as insertion delay, which the top's tree
builder then balanced.

The hand-off read-back's +2.2 ps
--------------------------------

The read-back compares each port's arc in the top's fast view with its
budget. A SerDes input's minimum delay is 0 ps from the mean clock arrival,
which the view does not give, so the read-back counts it from the midpoint
of the view's least and most insertion delay and subtracts the 8 ps of hold
uncertainty. The view's hold arcs carry the constraints' derates and no
input drivers. The read-back's margin is therefore the port's hold slack
without drivers, moved by the midpoint's distance from the register that
the constraints count from (``at_mean_arrival``). The script reproduces both
figures from the routed tops:

===================================  ============================  ============================
figure at FF                         release 1.2                   release 1.3
===================================  ============================  ============================
top view's insertion                 135.0 to 191.5                169.2 to 242.1
midpoint                             163.2                         205.6
reference register, early            162.1                         206.3
least read-back margin               +4.3, ``serdes_data[1011]``   +2.2, ``serdes_valid[6]``
its hold slack without drivers       +3.2                          +2.9
its hold slack with drivers          +13.9                         +12.3
least SerDes hold, with drivers      +11.1                         +11.1
least SerDes hold, without drivers   +3.2                          +2.9
===================================  ============================  ============================

The 2.1 ps that the least margin lost are 1.8 ps of the midpoint, which now
lies 0.7 ps before the reference register instead of 1.1 ps after it, and
0.3 ps of the least hold slack without drivers. The deeper tree moved the
view's most insertion (the latest register, +50.6 ps) more than its least
(near a slice's SRAM pins, +34.2 ps), so the midpoint rose 42.4 ps while the
reference register rose 44.2 ps. The repair after detailed routing holds
every SerDes input at its 11 ps margin in both releases, counted with the
BUFx4 driver that the constraints put at each input. That driver adds about
9 to 11 ps at FF, which the views leave to the chip's own cells, so the
views' least hold stays near 3 ps in both releases.

Figures of both releases
------------------------

===================================================  ======================  ======================
figure                                               release 1.2             release 1.3
===================================================  ======================  ======================
top's registers, late at SS, least                   290.8                   388.7
top's registers, late at SS, mean                    302.4                   396.7
top's registers, late at SS, most                    319.2                   414.4
top's registers, midway mean at SS / FF              280.8 / 177.4           370.3 / 234.0
sign-off's mean clock arrival, SS / FF               283.2 / 180.1           380.9 / 243.1
top's registers as built, estimated, late mean       308.0                   407.5
tree cells, routed                                   181                     149
buffers in front of the registers                    9 or 10                 10 or 11
routed wire of the tree                              4,469.0 um              3,904.9 um
root buffer BUFx16f, place                           (146.8, 147.8) um       (181.5, 126.8) um
wire from the port to the root                       4.5 um                  53.6 um
root's input, late at SS                             6.4                     22.3
slices' pins, late at SS                             101.7 to 109.2          143.5 to 153.6
crossbar's pin, late at SS                           125.6                   215.5
crossbar's lag, cell and delay at SS                 BUFx6f, 24.7            BUFx4f, 30.6
slices' balancing chains                             none                    BUFx2 at 2 slices
slice view's insertion at SS                         134.2 to 182.0          172.9 to 231.2
crossbar view's insertion at SS                      160.0 to 185.2          155.2 to 174.7
slices' registers, late mean at SS, flat             285.0 to 292.6          379.1 to 390.3
crossbar's registers, late mean at SS, flat          321.1                   404.6
least read-back margin at FF                         +4.3                    +2.2
least SerDes hold at FF, with drivers                +11.1                   +11.1
===================================================  ======================  ======================

Times are in ps. The slices' and crossbar's registers in release 1.2 come
from the port-budget script of commit 2423ef6 run on release 1.2's flat
files, and in release 1.3 from the port budgets of its release run.

How the figures were made
-------------------------

Every run read the build folders of the two release runs and the
constraints of each release's commit (``git show 08f7dec:constraints/rx_pma.sdc`` and
``2423ef6:constraints/rx_pma.sdc``, with ``lane_pair.sdc`` for the slice).
``PNR_CMD`` is the router's session command of the tools' make include, and
each run used 4 threads. The level tables, the pin tables, the slice's tree
and the hold figures come from::

   TREE_BUILD=<build> LEVEL=rx_pma CORNER=slow OUT=<folder> SDC_FILE=<rx_pma.sdc> \
     PLATFORM_DIR=$FLOW_HOME/platforms/asap7 VT="LVT RVT SLVT" THREADS=4 \
     $PNR_CMD scripts/clock_tree_levels.tcl

with ``CORNER=fast HOLD_PORTS='serdes_*'`` for FF and the SerDes holds,
``PARTITION_VIEWS=1`` for the runs without drivers, and ``LEVEL=lane_pair``
with the slice's constraints for the slice. The trials come from::

   TREE_BUILD=<build of the placed top> VIEWS="lane_pair <views> reorder_crossbar <views>" \
     [INSERTION="lane_pair <views>" OUT=<folder>] PROJECT_DIR=$PWD \
     PLATFORM_DIR=$FLOW_HOME/platforms/asap7 VT="LVT RVT SLVT" THREADS=4 \
     CTS_ARGS=... SRAM_MASTERS=... DONT_USE_CELLS=... HOLD_CELLS=... \
     PNR_SETTINGS_TCL=tools/pnr_settings.tcl PNR_PARTS=... \
     $PNR_CMD scripts/clock_tree_trial.tcl

with the values that the Makefile passes to the tree step (``CTS_ARGS`` of
the clock tree settings with the tools' ``PNR_CTS_ARGS``). Release 1.2's late
means of the top and the partitions come from ``scripts/port_budgets.tcl``
of commit 2423ef6 on ``checks/flat_timing/final`` of the release 1.2 build,
with the environment of ``make port-budgets``. Each run took under 15
seconds.

Not checked
-----------

The second trial's layouts are no longer kept, so 367.1 and 393.3 ps were
taken from its port-budget run and not made again. The tree builder is the
router's, and why it turned 49 ps more slice insertion into 83 ps more
register latency on release 1.3's placed top, against 51 ps on release
1.2's, was not traced inside it. The trials time estimated wires right after
the builder, not routed trees. The ECO revision's and A1's trees, which keep
the base's tree, were not walked, and no figure was made at TT. Whether the
chip's drivers at the SerDes inputs give the 9 to 11 ps that the
constraints' BUFx4 gives was not checked. A fix, such as a latency aim of
the slice that leaves out its port driver, is left to a later job.

Release 1.4: the trees built for the hierarchy
----------------------------------------------

Release 1.4 takes the pad out of both partitions and builds the top's tree by
design (*Specification*, clock trees of the hierarchy). The partitions keep
the trees that they need: the slice's root beside its pin, with the SRAM
branches taken from it, and no buffer in front of it. The top's root stands
beside the ``clk`` port, the tree builder balances the top's registers
against the slices' pins at a skew limit of 30 ps, the slices' pins come to
one arrival, and the crossbar's pin is fed from the root by a chain in the
north channel whose arrival is derived from the slices' pin arrival and the
two views' most insertion, with the 20 ps lag on top. Release 1.4 here is
the development build at commit 7f91c21, whose layouts are those of commit
3c5e036 (the later commits change no layout, and the final DEFs were compared
by SHA-256).

Trials
~~~~~~

Every idea was judged at the tree step or at placement before any route.
The registers' mean is late at SS on estimated wires right after the tree
builder, before the root moves to the port, unless the row says otherwise.

========================================  ===============================  ==================  ==============================
trial                                     where                            registers' mean     result
========================================  ===============================  ==================  ==============================
slice without its pad                     slice's tree step                view 148.0 to       kept: the pad's BUFx2 and
                                                                           188.4 ps at SS      34 ps before the root gone
release 1.3's views                       1.3's placed top                 407.5               as release 1.3's tree step
unpadded views, crossbar a sink           1.3's placed top                 306.0               the derivation's 292 ps
                                                                                               midway, about 306 late
unpadded views, crossbar off the tree     1.3's placed top                 349.2               slices' pins at 128 to 143 ps
skew limit 25 ps                          1.4's placed top, first          376.0; 338.8 with   the builder's reserve for
                                                                           the root moved      routing took the whole
                                                                                               limit; ten buffers deep
skew limit 30 ps                          the same                         305.5; 305.9 with   kept: eight buffers deep,
                                                                           the root moved      277.2 ps midway once routed
skew limit 35 and 40 ps                   the same                         302.5               the same depth as 30 ps
skew limit 50 ps                          the same                         337.3               the slices' pins spread
                                                                                               108 to 125 ps
clusters of 32 within 24 um               the same                         325.0               84 leaves, slews to 29 ps
BUFx16f beside BUFx12f                    the same                         338.3               eleven deep
buffers at most 60 or 100 um apart        the same                         342.7, 367.4        deeper
clock wires priced on M6 or M7            the same                         as on M5            the builder prices trunks by
                                                                                               their routing layers
routed hold margin 11 ps in partitions    the whole flow                   305.3 midway,       dropped: 369 cells in each
                                                                           routed              slice and 193 in the
                                                                                               crossbar, over 300 ps
slice's root at its balance point, SRAM   the whole flow                   slice view 134.9    dropped: read loop +181.9 ps,
branches from the pin                                                      to 178.0 ps; top    loop room 54.4 ps, coupled
                                                                           273.4 midway        hold +3.7 ps
root beside the slice's pin before the    slice's tree step                skew 123 ps at SS   dropped: gated branches not
tree, the builder on listed nets                                                               balanced, setup -5.6 ps
SRAM branches of BUFx2 in place of        the whole flow                   slice view 141.6    dropped: slice's clock group
BUFx4f                                                                     to 187.5 ps; top    30 uW under release 1.3's,
                                                                           275.1 midway        but flat setup +25.0 ps, loop
                                                                                               room 57.7 ps, coupled hold
                                                                                               -0.9 ps on the new top
========================================  ===============================  ==================  ==============================

The tree builder's result moves with the placement it starts from. On the
placement of the second layouts, whose partitions had the re-derived budgets,
a limit of 30 ps gave 349.9 ps and 40 ps gave 308.6 ps in the same trial,
while the layouts kept (limit 30 ps) came out at 305.9 ps on their own
placement. A layout is repeated exactly from the same inputs, so the kept
layout is what a release run builds, but another synthesis of the top would
need its tree judged again.

The second trial of the slice kept the root where the tree builder balanced
its first level and started the SRAM branches at the pin, to take out the
20 ps that the root pays to drive its first level from the north edge. The
slice's view came out 11 ps shorter, but the root's place moved the
``lane_ready`` registers to later leaves: the read loop's launch came 47.8 ps
after its capture in the other slice, and the loop lost 13 ps in flat timing
and 42 ps in the crosstalk bound. It was dropped, and the slice keeps its root
at the pin.

The SRAM branches are delay lines ahead of a strong last cell, and were tried
with BUFx2 in place of BUFx4f to take the slice's clock group under release
1.3's: it fell to 1,838.7 uW against 1,868.8 uW. The slice's views moved by a
few ps, the top's synthesis and placement with them, and the new top's read
loop came out 47 ps longer across the floorplan, behind a slew repair buffer
that drives 39 fF at a 215 ps slew. It lost the read loop's room for the ECO
(57.7 ps against 71 ps), flat setup (+25.0 ps) and the crosstalk bound's hold
(-0.9 ps on ``scan_in[71]`` into the crossbar), so it was dropped, and the
slice's clock group stays 2.0 uW over release 1.3's (*Runs*, clock power by
class).

The second attempt on the slice's clock power placed the root beside the pin
before the tree, so that the tree builder would build its first level for a
root that stands there, and gave the builder the root's net alone (commit
a0217bb with the hook changed, not kept). The builder then built nothing
behind the slice's 26 clock gates, whose registers saw 1,538 ps of slew.
Given the root's net and every gate's output net, it built each net as a tree
of its own and balanced none against the others: 123 ps of skew at SS and
-5.6 ps of setup in the slice's own flow, with 16,919 cells. It was dropped at
the tree step, as the closing notes of the sign-off warn for trees built on
listed nets.

A routed hold margin of 11 ps in the partitions was tried so that the
crossbar would keep release 1.3's +10.8 ps of hold. Their own repair read
many more ends under 11 ps than the sign-off does, and added 562 delay cells,
and the top's tree, built on the new views, came out 28 ps later. The
partitions keep 5 ps, and the crossbar's hold of +9.2 ps is the trade.

The routed tree
~~~~~~~~~~~~~~~

Release 1.4, as the release 1.2 and 1.3 tables above:

=====  =====  ========  =======================================  =====  =====
level  nets   wire, um  loads                                    SS     FF
=====  =====  ========  =======================================  =====  =====
0      1      1.2       root BUFx16f                             5.5    3.0
1      1      194.6     3 BUFx12f, chain's first BUFx4f          45.7   28.8
2      4      152.8     5 BUFx12f, chain                         80.1   50.3
3      6      168.0     1 BUFx12f, chain, 4 slice pins           97.0   58.4
4      2      2.8       1 BUFx12f, chain                         116.7  70.1
5      2      181.3     3 BUFx12f, chain                         158.3  98.4
6      4      250.2     8 BUFx12f, chain                         204.3  128.9
7      9      465.8     53 BUFx12f, chain                        264.4  167.9
8      54     1,028.1   58 BUFx12f, 808 registers, crossbar pin  265.5  166.8
9      58     1,131.6   1,320 registers                          297.5  184.8
=====  =====  ========  =======================================  =====  =====

The tree has 140 cells and 3,576.5 um of routed wire (release 1.3: 149 and
3,904.9 um; release 1.2: 181 and 4,469.0 um), and its registers lie behind 8
or 9 buffers (1.3: 10 or 11). The root stands at (149.5, 148.4) um, beside
the port at (149.5, 148.8) um, and its input arrives at 5.5 ps at SS. Level
3's single BUFx12f and its fanout of two at level 4 are the tree builder's
trunk to the south strip through the channel beside the crossbar. The
crossbar's chain is seven BUFx4f in the north channel between x = 149.4 and
150.0 um, at 35.7 to 150.6 ps at their inputs:

   clock: the slices' pins at 114.6 ps, most insertion 189.1 ps, the crossbar's 133.3 ps, lag 20.0 ps: the crossbar's pin aimed at 190.4 ps
   clock: the crossbar behind 7 of BUFx4f_ASAP7_75t_L from the root at 186.2 ps, -4.2 ps from the aim

No slice needed a chain: the tree reached them within 4.6 ps at the tree
step (109.9 to 114.6 ps), and the hook's tolerance is 4 ps with no chain
coming nearer. Routed, the slices' pins lie at 105.3 to 110.1 ps at SS.

The tree step's summary of ``clk``, on estimated wires, before the hook:
133 clock buffers, 110 leaf buffers, path depth 3 to 9, and a skew of
19.7 ps in the built tree (release 1.3: 146, 111, 3 to 11 and 21.7 ps). The
tree builder put its root at (149.0, 148.2) um, so the hook moved it by
0.1 um. The hook's last lines::

   clock: registers at 300.5 ps on average, SRAMs aimed at 270.5 ps

Partitions' pins
~~~~~~~~~~~~~~~~

The pins stand where they stood in releases 1.2 and 1.3. Net level and late
arrival at SS, and the view's insertion delay at SS, rise, at the sharpest
edge:

==========  ==============  ==============  ================  ==============  ================
pin         place, um       1.3: level, SS  1.3: insertion    1.4: level, SS  1.4: insertion
==========  ==============  ==============  ================  ==============  ================
u_pair_0    (22.9, 138.6)   3, 147.2        172.9 to 231.2    3, 108.8        148.4 to 189.1
u_pair_1    (84.4, 138.6)   3, 143.5        172.9 to 231.2    3, 110.1        148.4 to 189.1
u_crossbar  (149.6, 138.6)  5, 215.5        155.2 to 174.7    8, 182.6        113.7 to 133.3
u_pair_2    (214.7, 138.6)  4, 153.6        172.9 to 231.2    3, 109.1        148.4 to 189.1
u_pair_3    (276.2, 138.6)  4, 152.5        172.9 to 231.2    3, 105.3        148.4 to 189.1
==========  ==============  ==============  ================  ==============  ================

Each slice's pin plus its view's most insertion lands at 294.4 to 299.2 ps,
and the crossbar's at 315.9 ps, against the top's registers at 292.9 to
312.5 ps late at SS. In flat timing the slices' registers have mean arrivals
of 296.6 to 303.1 ps and the crossbar's 324.0 ps, against the top's 298.4 ps
(``make port-budgets``): the crossbar's registers come 21 to 27 ps after the
slices', where the lag asks 20 ps.

Figures of the three releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================================  =================  =================  =====================
figure                                               release 1.2        release 1.3        release 1.4
===================================================  =================  =================  =====================
top's registers, late at SS, least                   290.8              388.7              292.9
top's registers, late at SS, mean                    302.4              396.7              298.4
top's registers, late at SS, most                    319.2              414.4              312.5
top's registers, midway mean at SS / FF              280.8 / 177.4      370.3 / 234.0      277.2 / 173.6
sign-off's mean clock arrival, SS / FF               283.2 / 180.1      380.9 / 243.1      281.6 / 178.1
top's registers as built, estimated, late mean       308.0              407.5              300.5
tree cells, routed                                   181                149                140
leaf buffers                                         124                111                110
buffers in front of the registers                    9 or 10            10 or 11           8 or 9
routed wire of the tree                              4,469.0 um         3,904.9 um         3,576.5 um
root buffer BUFx16f, place                           (146.8, 147.8) um  (181.5, 126.8) um  (149.5, 148.4) um
wire from the port to the root                       4.5 um             53.6 um            1.2 um
root's input, late at SS                             6.4                22.3               5.5
slices' pins, late at SS                             101.7 to 109.2     143.5 to 153.6     105.3 to 110.1
crossbar's pin, late at SS                           125.6              215.5              182.6
crossbar's feed                                      BUFx6f behind      BUFx4f behind      7 BUFx4f from the
                                                     the tree           the tree           root, 177.1
slices' balancing chains                             none               BUFx2 at 2 slices  none
slice view's insertion at SS                         134.2 to 182.0     172.9 to 231.2     148.4 to 189.1
crossbar view's insertion at SS                      160.0 to 185.2     155.2 to 174.7     113.7 to 133.3
top view's insertion at SS                           -                  281.3 to 366.8     237.8 to 305.0
slices' registers, late mean at SS, flat             285.0 to 292.6     379.1 to 390.3     296.6 to 303.1
crossbar's registers, late mean at SS, flat          321.1              404.6              324.0
skew across the hierarchy, flat                      79.2               82.4               57.7
skew between the read loop's endpoints, flat         42.3               46.5               24.8
least read-back margin at FF                         +4.3               +2.2               +15.3, SerDes +17.8
least SerDes hold at FF, with drivers                +11.1              +11.1              +11.1
least SerDes hold at FF, without drivers             +3.2               +2.9               +7.8
===================================================  =================  =================  =====================

Times are in ps. Release 1.4's figures come from the development build of
the final layouts: the level tables and pins from
``scripts/clock_tree_levels.tcl`` as below, the flat means from ``make
port-budgets``, the skews from ``make check-flat-timing``, the sign-off's mean
arrival from the top's sign-off report, and the read-back from ``make
handoff``. Release 1.2's skews come from its release record (the run at commit 6bb4830).

The read-back's least margin is now the hold of ``reg_wdata[3]`` on
``reg_clk``; the least SerDes input, ``serdes_data[951]``, holds by 7.8 ps
without drivers, and the midpoint of the top view's insertion at FF (143.7 to
187.6 ps, 165.6 ps) lies 10.0 ps after the register nearest the mean (155.6
ps), which gives +17.8 ps. The routed repair holds every SerDes input by at
least 7 ps without drivers, and logged 13.5 ps before and after it on these
layouts, so it added nothing there.

How release 1.4's figures were made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As for releases 1.2 and 1.3 above, with ``TREE_BUILD`` the development build
and the constraints of the working tree. ``STAGE=4_cts`` times the tree
step's database on estimated wires instead of the routed one, for the
trials on the placed top. The trials of the tree builder's options ran
``scripts/clock_tree_trial.tcl`` on the placed top with ``CTS_ARGS`` changed
and ``CHAIN_CLOCK_PINS=u_crossbar/clk``, at 2 threads, each under 15 seconds.

Release 1.5: the tree on the mended top
---------------------------------------

The mends of release 1.5 change the top's and the crossbar's netlists, so
both are placed again, and the tree builder starts from a new placement. At
the skew limit of 30 ps it left its root 30 um from the port and built the
registers at 335.6 ps late at SS as built, 303.3 ps midway once routed, over
the 300 ps target. The records above had seen 40 ps build shallower trees
than 30 ps on other placements (302.5 against 305.5 ps, and 308.6 against
349.9 ps), so the top's whole flow was run again at 40 ps, with nothing else
changed. The partitions' layouts are the same in both (same DEFs), and the
slices' pins need no chain in either.

====================================================  ==================  ==================
figure                                                30 ps (commit       40 ps (kept,
                                                      4b843a8)            commit 8da1d12)
====================================================  ==================  ==================
top's registers as built, estimated, late mean        335.6               304.7
root as built                                         30 um from the      beside the port
                                                      port, then moved
slices' pins, late at SS, estimated                   117.7 to 125.0      102.0 to 111.5
crossbar's chain from the root                        8 BUFx4f, 196.3     7 BUFx4f, 187.3
top's registers, midway mean at SS, flat              303.3               278.7
skew across the hierarchy, flat                       72.9                75.2
skew between the read loop's endpoints, flat          23.7                25.4
top's clock group                                     2,100.7 uW,         2,057.1 uW,
                                                      175 cells           160 cells
trunk of ``clk`` and ``reg_clk``                      384.5 uW, 41 cells  353.7 uW, 29 cells
read loop, crosstalk bound, base                      +182.4              +194.4
ECO cells added and moved                             289                 274
top's setup / hold, sign-off                          +123.5 / +10.2      +121.5 / +10.2
====================================================  ==================  ==================

Times are in ps. The tree step's figures come from its log, the flat ones
from ``make check-flat-timing``, the clock groups from ``make
power-trace-levels`` on each build's sign-off runs, and the loop and the ECO
from the ECO's stage. The crossbar's view now gives 125.8 to 140.9 ps at SS
(release 1.4: 113.7 to 133.3 ps), so its chain aims later and its registers
sit 20 ps after the slices' latest as before. The skew across the hierarchy
rises with it, within its 100 ps.
