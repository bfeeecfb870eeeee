Crosstalk bound
===============

The commits that this record names for its trials belong to release 1.2's
development history, which was not kept: their changes stand in commits
9d9d59f to 61bf030, on which the release 1.2 layouts were built again.

Release 1.1 turned the router's noise cures off, and the sign-off has no
crosstalk check, so nothing bounded the delay that switching neighbors add to
a net. ``make check-crosstalk`` gives that bound for the base revision,
``make check-crosstalk-eco`` for the ECO revision and ``make
check-crosstalk-metal`` for the metal-only revision A1.

Method
------

The check times the routed top flat with its partitions, from the same
netlists and extracted parasitics as ``make check-flat-timing``, and reads the
constraints in the same way. The timer scales every coupling capacitance as it
reads the parasitics (``read_spef -coupling_reduction_factor``) and adds it to
ground:

==========  ===========================  ======
corner      checks                       factor
==========  ===========================  ======
SS          setup, read loop             2
FF          hold                         0
==========  ===========================  ======

A factor of 2 stands for every neighbor switching against the net, and 0 for
every neighbor switching with it. Both modes are run, each in its own session.
The check fails on negative setup slack at SS, negative hold slack at FF, a
read loop that misses its cycle in func, or a parasitics file that holds no
coupling capacitance (no ``*CAP`` entry that names two nodes). A placed layout
fails for that last reason, because estimated parasitics have no coupling.

The flow's extraction keeps coupling. On the layouts below, the files hold
181,046 coupling entries for the slice, 706,420 for the crossbar, 323,324 for
the base top and 344,378 for the ECO's top, each capacitor listed under both of
its nets. The factor was seen to act on the crossbar's net ``_02801_``: it
holds 3.32 fF to ground and 6.34 fF of coupling, and the path report gives it
10.2 fF at factor 1 and 16.6 fF at factor 2, pin load included.

Results on release 1.1
----------------------

The layouts are those of the release 1.1 sign-off run, commit 208a294, with
the flat parasitics that ``make check-flat-timing`` wrote from them. Slack is in
ps. The factor 1 columns repeat the flat timing of that run.

==========  =====  ==========  ==========  =========  =========  =========  =========
revision    mode   setup SS,   setup SS,   hold FF,   hold FF,   loop SS,   loop SS,
                   factor 1    factor 2    factor 1   factor 0   factor 1   factor 2
==========  =====  ==========  ==========  =========  =========  =========  =========
base        func   +23.8       -58.0       +8.7       +3.1       +170.2     +39.5
base        shift  +587.2      +565.2      +8.7       +3.1       -          -
ECO         func   +12.4       -174.0      +8.7       +2.5       +104.7     -44.3
ECO         shift  +582.4      +528.0      +8.7       +2.5       -          -
A1          -      not built
==========  =====  ==========  ==========  =========  =========  =========  =========

Both revisions fail in func. The base misses setup at 11 endpoints, all in the
crossbar (total -298.8 ps). The ECO revision misses at 192: 84 in the top, 66
in ``u_pair_0``, 31 in ``u_pair_3`` and the crossbar's 11 (total -10,335.9
ps). Hold holds in both.

The wide interfaces hold with room. The south edge's port paths keep +32.6 ps
of setup (+105.5 ps at factor 1) and +3.1 ps of hold (+12.3 ps), and the
slices' ``ram_rdata`` into the crossbar keeps +281.0 ps of setup and +156.7 ps
of hold, in the base. The ECO revision gives +32.3, +2.5, +273.3 and +156.4 ps.

Crossbar outputs
----------------

The routes and couplings in the tables below come from
``scripts/net_couplings.py``, which reads a level's routed DEF and its
parasitics and prints each named net's length by layer, its capacitance and
its main neighbors.

The base's worst path, from the base's report at factor 2::

   Fanout    Cap   Slew  Delay   Time   Description
        1   16.6  184.5  105.6 1063.6 v u_crossbar/_20515_/Y (AND3x1_ASAP7_75t_R)
        1   17.2  283.6  197.6 1261.2 ^ u_crossbar/_20516_/Y (INVx1_ASAP7_75t_R)
                  284.6    9.7 1270.9 ^ u_crossbar/xbar_data[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                -58.0   slack (VIOLATED)

At factor 1 the same path meets with +131.6 ps, and the two gates take 74.2
and 124.4 ps. Each failing output is selected in its bit row, 87 to 94 um up
the crossbar, and runs south to its register at the south edge in two hops of
about 44 um, mostly on M5 beside the other outputs. In eight of the 11 an
AND3x1 drives the first hop and an INVx1 the second, in two both are INVx1, and
in ``xbar_data[752]`` a delay cell (HB1xp67) drives the second, taking 202.5 ps.
Two thirds of each hop's capacitance is coupling:

======================  ==================  ================  ==========  =======
net                     driver              route             wire cap    coupled
======================  ==================  ================  ==========  =======
``_02801_``             AND3x1              43.1 um, M5 31.3  9.67 fF     66%
``_02802_``             INVx1               44.2 um, M5 32.7  10.11 fF    65%
``net2853``             INVx2 (select)      71.1 um, M5 51.7  16.06 fF    64%
``_11163_``             INVx1               44.0 um, M5 41.0  10.83 fF    74%
``_04564_``             AND3x1              43.4 um, M5 38.9  10.55 fF    75%
======================  ==================  ================  ==========  =======

The fix is at these hops, in the crossbar's layout: drive every north-south
output hop over about 40 um from a gate of strength 3 or more, or split it
with a repeater at its middle, keep delay cells off such hops, and give the
select fan-out nets that run the crossbar's height the same. Wider spacing on M5 would also cut the coupling,
but the crossbar is wire-bound and its global route already overflows by 85
tracks.

North channel of the ECO revision
---------------------------------

The ECO's failures share a few nets of the top's north channel. 64 endpoints
pass the lock flags of ``u_pair_0`` through ``net7014`` and ``_05692_`` into
``port_groups``, and 66 pass ``lane_ready[0]`` of ``u_pair_3`` through
``net7075`` on its way west, the read loop among them::

        4   40.2  225.2   90.7  523.3 ^ load_slew7116/Y (BUFx3_ASAP7_75t_R)
        1   10.4  172.4  232.4  755.7 ^ _07076_/Y (AND5x1_ASAP7_75t_R)
        ...
        1   27.0  146.6   97.9 1090.4 ^ load_slew7156/Y (BUFx3_ASAP7_75t_R)
                                -44.3   slack (VIOLATED)

The worst endpoint, ``g_sequencer[5].u_sequencer.deskew_restart``, goes from
+17.4 ps to -174.0 ps. The nets run tens of microns along the channel on M2:

=============  =================  =========================  =========  =======
net            driver             route                      wire cap   coupled
=============  =================  =========================  =========  =======
``net7075``    BUFx3              101.8 um, M2 61.0, M6 24.0  25.05 fF   53%
``net7014``    BUFx2              81.0 um, M2 48.4, M4 30.4   18.70 fF   54%
``_05692_``    INVx1              88.0 um, M4 44.6, M2 23.4   19.69 fF   54%
``net7115``    BUFx3              82.3 um, M6 32.6, M2 25.6   16.39 fF   57%
=============  =================  =========================  =========  =======

The fix is at these nets, in the ECO stage's repair of new and changed nets:
give ``_05692_`` a driver of strength 3 or more in place of its INVx1, put a
repeater at the middle of ``net7075`` and ``net7014``, and route the four nets
on M4 and above rather than along M2. That is a handful of cells against the
63 that the ECO's bound of 300 leaves.

Repair with coupling counted
----------------------------

Every level's detailed route step ends with a repair that times the level
with its own extraction, read with the coupling counted twice at the slow
corner and not at all at the fast one, and the constraints read again on
those wires. It takes the long nets (20 um and more) of the late paths that
miss 5 ps, one step a net and round:

#. a net of 40 um and more that runs mostly below M4 is lifted to M4 and
   above, a driver weaker than strength 3 gets the next size of at least 3,
   and a delay cell that drives such a net gets a buffer beside it;
#. the net gets double spacing (a non-default rule), at once where step 1
   has nothing to do;
#. a net of 40 um and more whose driver is not held gets a repeater at its
   middle.

Each round routes the changed nets and extracts again, and is taken back if
setup comes out worse at factor 2, or falls at factor 1 below both its
routed margin (12 ps) and where it stood; a round taken back is tried once
more on the nets of the worst path alone. Hold is padded last where it misses at factor 0, or
where the repair took it below the routed hold margin (5 ps) at factor 1.
Held cells (the spares, and the base's cells in the ECO) are never changed.
The settings are in ``flow/coupling.mk``, the repair in ``tools/``, and its
log in ``reports/.../5_2_coupled_repair.txt``. The ECO stage runs the same
repair on its new logic before its session of edits ends.

The crossbar's 11 failing outputs of release 1.1 are still the cause on the
spares base, where 5 of them fail by up to 40.4 ps. The repair sized 17
drivers in one round (AND3x1 to AND3x4 and INVx1 to INVx3 on the two output
hops, INVx2 to INVx3 and BUFx2 to BUFx3 on the select fan-out), spaced 7 nets
driven by strength 3 and more, and lifted one 83.6 um net that ran 60.4 um on
M2 and M3::

   round 1: setup -40.0 ps at the slow corner, hold 9.5 ps at the fast corner, 6 ends under 5.0 ps
   driver to AND3x4_ASAP7_75t_R: _02801_ (_20515_ AND3x1_ASAP7_75t_R, 45.2 um, 7.9 um below M4)
   driver to INVx3_ASAP7_75t_R: _02802_ (_20516_ INVx1_ASAP7_75t_R, 45.7 um, 18.8 um below M4)
   round 2: setup 13.9 ps at the slow corner, hold 9.5 ps at the fast corner, 0 ends under 5.0 ps

Results
~~~~~~~

Before is main at 7b80af3 (spares in every level, the slices' SRAM clocks
leading by 30 ps, the ECO's swaps of base cells), after is 3a56b2e, which is
that main with the repair. Both were built from a clean folder with ``make
THREADS=4 signoff-layouts eco``. Slack is in ps. "Own" is the level's own
timing in the route step, in flow mode; its figure before is the repair's
first reading, on the layout that main's route step leaves. The figures at
factor 1 are those of ``build/LEVEL/final/summary.txt`` in func.

==============================  ==========  ==========
figure                          before      after
==============================  ==========  ==========
crossbar, own setup factor 2    -40.0       +13.9
crossbar, setup SS / hold FF    +17.8/+9.3  +18.0/+9.3
crossbar, cell area             3,348.1     3,349.0 um2
slice, own setup factor 2       -23.2       -1.1
slice, setup SS / hold FF       +2.6/+7.2   +2.5/+6.3
top, own setup factor 2         +82.2       +82.2
top, own hold factor 0          -3.0        +3.0
top, setup SS / hold FF         +111.2/8.7  +101.0/11.1
top, placed cells               8,827       8,960
base bound, setup SS            -40.4       +18.9
base bound, hold FF             -2.7        +3.3
base bound, read loop           +105.8      +84.5
base flat, setup / hold         +22.2/+0.6  +22.2/+9.3
base flat, skew / loop skew     72.6/38.9   79.2/42.3
ECO, cells added or moved       246         238
ECO, own setup factor 2         -           -127.6 to -50.7
ECO, own setup factor 1         +22.0       +54.4
ECO bound, setup SS             -132.1      -65.7
ECO bound, hold FF              -2.0        +3.2
ECO bound, read loop            -15.6       -6.4
ECO flat, setup / hold          +22.2/+0.8  +22.2/+9.1
==============================  ==========  ==========

The base's bound passes in both modes, and flat timing passes in both
revisions. In the crossbar the repair resized 17 cells and added none. In the
slice it spaced 24 of the SRAM read data nets to the ports (``ram_rdata``,
70 to 86 um on M5 from the SRAM pins to the port buffers) and lifted 3, in one
round; its later rounds were taken back. The slice's own setup at factor 2
stays 1.1 ps short of zero on those port paths, whose budget stands for the
top: the flat bound reads the same data into the crossbar with +267.8 ps.
The top's own repair only padded hold at factor 0 (4 cells). The top was built
again on the partitions' new views, so its figures moved by more than
the repair did: setup -10.2 ps, hold +2.4 ps, 133 cells. The slice lost 0.1 ps
of setup and 0.9 ps of hold at factor 1, both within the repair's margins of
12 and 5 ps in flow mode but less than before.

ECO revision
~~~~~~~~~~~~

On main the ECO's stage sizes its new cells and then swaps base cells on the
late paths, and its coupling at factor 2 is left to the bound. With the repair
its own setup at factor 2 goes from -127.6 to -50.7 ps (8 nets lifted, 31
spaced, 2 drivers sized, 3 repeaters), hold at FF passes, and it adds 8 cells
fewer. It still misses by 65.7 ps flat at 42 ends (36 in the top, 6 in
``u_pair_0``), and the read loop by 6.4 ps. The worst path leaves ``u_pair_0``
through its port buffer, a BUFx3 that drives 50.8 fF at factor 2 along the
channel to a held base AND4x1::

        3   50.8  193.8   59.8  467.8 ^ u_pair_0/output695/Y (BUFx3_ASAP7_75t_SL)
        1    3.9   61.1  192.9  660.8 ^ _08060_/Y (AND4x1_ASAP7_75t_SL)
        2   16.7  140.9   70.4  731.2 v _08510_/Y (INVx1_ASAP7_75t_SL)
        3   26.7  126.5  140.9  872.1 v eco_07940_/Y (OR4x2_ASAP7_75t_SL)

The slices' lock flags leave through port buffers sized for the 10 fF that
the slice's constraints load its outputs with, and in the top each runs 130
to 150 um to ``read_control``. The top's own timing reads the slice through
its view at factor 1, so it sees about 20 ps less of this than flat timing
does. The cause lies at the slice's outputs and the top's nets behind them,
which the ECO holds, and the repair within the ECO could not reach it then.

Repeaters behind held drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths of the ECO's own timing at factor 2, on the release 1.2 base with
the ECO of commit 61bf030 (the router's timer, the ECO's final database, the
coupled parasitics of ``tools/coupled_repair.tcl``), showed the same chain at
every late end: a slice's lock flag or the crossbar's ``map_error`` leaves its
partition through a port buffer into 40 to 210 um of the top's wire (55.3 fF
at factor 2 on ``u_pair_0/lock[4]``), and a held base gate of drive 1 then
takes the slow slew (an AND4x1 of 161.3 ps, an INVx1 in RVT driving 17.7 fF
with a slew of 200.4 ps) before the ECO's group logic. Those drivers are held:
the partition's pin cannot change, and the ECO changes no base cell beyond
the swaps of its setup repair.

The fix is a repeater on each such net at its driver, so that the driver
sees a stub and the repeater drives the wire, with the driver left as it is.
After its repair with coupling counted, the ECO stage collects the nets of
the paths that miss 20 ps at factor 2 whose driver is a partition's output
pin (nets of 20 um and more) or a held base gate weaker than drive 3 (40 um
and more), puts a BUFx6f at each driver, routes them, and takes a round back
if setup with coupling counted, or setup with it counted once below the
ECO's margin, comes out worse. Then it repairs with coupling counted again.
The margin of 20 ps in its own timing allows for the 11.2 ps by which the
flat bound read an earlier trial worse than the stage did (+5.5 ps own,
-5.7 ps flat).

Two steps were tried first and dropped. A repeater at the partition pins
alone, before the repair with coupling counted, took setup at factor 2 from
-127.6 to -133.8 ps on two nets, and was taken back. Swapping the held base
cells on the late paths in place, as the ECO's setup repair does, took setup
at factor 2 from -29.5 to +4.4 ps once, but one of the swaps changed a cell's
width and moved it, and with swaps to other widths taken back it made setup
worse (-29.5 to -77.3 ps) and was taken back.

Results of commit c543123, on the same base and the same partitions, with
slack in ps:

==============================  ================  ================
figure                          commit 61bf030    commit c543123
==============================  ================  ================
ECO, own setup factor 2, end    -50.7             +19.7
ECO, own hold factor 0, end     +3.0              +2.2
repeaters behind held drivers   -                 16 in 4 rounds
ECO, cells added / moved        238 / 0           254 / 0
ECO bound, setup SS             -65.7             +14.7
ECO bound, hold FF              +3.2              +2.5
ECO bound, read loop            -6.4              +39.0
ECO flat, setup / hold          +22.2 / +9.1      +22.2 / +9.1
ECO flat, read loop             +126.6            +186.8
ECO sign-off, setup / hold      +80.5 / +7.6      +92.9 / +7.5
==============================  ================  ================

The sixteen repeaters stand at five slice pins (``lock`` and
``lane_ready`` of ``u_pair_0`` and ``u_pair_3``), at four of the crossbar's
``map_error`` pins, and behind seven held base gates (four INVx1, two AND2x2
and one AND5x1, all but one in RVT). Both modes of the ECO's bound pass, and ``make
eco-checks`` passes whole. The row is gone from ``signoff/pending``.

Placing the ECO's new cells at the middle of their connections before
legalizing was tried: on an earlier spares base it took the stage from
-106.0 to +50.5 ps at factor 1, but on the base of main's shorter SRAM clock
branches the stage then ended at -139.8 ps against -64.4 ps without it, so it
was dropped. The stage now also passes over the spare flip-flops when it
chooses a new flip-flop's scan enable, since their held tie net had stopped
it (ODB-0373).

Not run on these layouts: the sign-off, the ECO's own checks other than the
bound and flat timing, A1 and the hand-off.

Bad input
---------

``make test-own-checks`` runs the check on two bad inputs.
``tests/cases/crosstalk_bad/ground_couplings.py`` grounds every coupling entry
of the top's parasitics, and the check must fail with ``FAIL no coupling
capacitance``. The late ready flags of ``tests/cases/flat_timing_bad`` must
fail the read loop. Both failed as they must::

   crosstalk_grounded: ... FAIL no coupling capacitance in the parasitics of rx_pma
   crosstalk_late: ... FAIL the read loop fails by 234.9 ps

What the bound leaves out
-------------------------

- In the trials above A1 was not built. On the release 1.2 base A1's bound
  passes with setup +18.9 ps, hold +3.3 ps and the read loop +84.3 ps, as
  the base's does (``make check-crosstalk-metal``).
- Every level is extracted alone, so the coupling between the top's wires and
  a partition's wires beneath or beside them is in no file.
- The extractor grounds couplings under its threshold, which then count once.
- Both sides of a corner take its factor, so a clock branch that slows the
  launch and another that speeds the capture are not counted against each
  other. Late arrivals at factor 2 and early ones at factor 0, at both
  corners, gave setup -63.0 ps and hold -20.0 ps in the base's func mode.
- The port budgets follow the top's mean clock arrival, which moves with the
  factor (330.4 ps at SS against 312.8 ps, 183.9 ps at FF against 194.5 ps).
- Glitches are not analyzed, and hold at SS and setup at FF are not checked.
