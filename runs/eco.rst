ECO on the routed top
=====================

The ECO stage (``make eco``) edits the routed top of the base revision into
the ECO revision. It synthesizes the patched RTL as the base top is, swaps its
flip-flops for scan flip-flops in the base's chains, and has the router's
netlist update take the routed database to that netlist. Every base cell is
locked, the new cells are placed in free space, only the nets whose pins
change are routed again, and only new cells are repaired. The stage fails on
more than 300 cells added or moved.

The runs below are on the rebuilt base: the crossbar at 50% with its new pins
and RTL, and the top's clock plan with the crossbar clocked 40 ps later. The
base layouts were built from commit 67b2c5b. An earlier patch, run on the
layouts of commit 47a00d6, had added 489 cells and missed setup by 81.6 ps at
SS, through the crossbar's late ``map_error``.

First run on the rebuilt base
-----------------------------

The patch of that earlier run gave, on the rebuilt base::

   eco: after the edit: setup -519.0 ps, hold -23.4 ps
   eco: cells: 811 added, 0 removed, 0 moved, 0 resized
   eco: final: setup -14.2 ps, hold 9.7 ps
   eco: FAIL 811 cells added or moved, over 300

The netlist update brought 302 cells, and repair added 509, of which 404 were
hold buffers. Three causes were found in the reports.

- The new flip-flops' scan enables were tied to the port's buffer, ahead of
  the enable's tree, and missed hold by 23.4 ps. The stage now hangs each one
  on the scan enable net of its nearest base flip-flop.
- Hold repair then still added 404 buffers to a layout that met hold, because
  it padded 452 ends that met hold narrowly. The stage now repairs hold only
  where it misses, without that padding.
- The worst setup paths ran from the crossbar's ``map_error`` through the
  group OR, merged by synthesis into the sequencer's next state, and on to
  every bit of each sequencer's count. A group bit drove up to 28 loads.

RTL variants
------------

Each variant was synthesized and taken through the netlist update alone,
which counts the cells that it brings before any repair:

====  ===========================================================  ======
run   patch                                                        cells
====  ===========================================================  ======
1     the earlier patch                                             302
2     group conditions in a module that synthesis keeps apart       288
3     as 2, the module flattened                                    299
4     the sequencer unchanged, its masks decoded from group bits    314
5     as 2, a lane's errors and loss of lock as one condition       243
6     as 5, the map error applied at the sequencer's last gates     221
7     as 6, the module flattened                                    255
8     as 6, STALL added after the read multiplexer                  238
====  ===========================================================  ======

Variant 6 is the committed patch. The merged condition is exact, because in
WAIT_LOCK a loss of lock only keeps the sequencer there. A map error can only
end RUNNING, or COUNT in its last cycle, so it never reaches the count, and
synthesis then keeps the count's logic off the late path.

Stage runs
----------

========================================================  =====  =========
stage run                                                 cells  setup, SS
========================================================  =====  =========
variant 2, scan enables hung on the base's tree            781    +12.6 ps
variant 5, hold repaired only where it misses              326    -5.5 ps
variant 6                                                  290    +9.9 ps
variant 6, setup repaired by sizing before buffering       280    +10.6 ps
as above, new loads of input ports behind their buffer     282    +14.2 ps
========================================================  =====  =========

The figures are the stage's own final timing. The last row is the committed
state. Its 282 cells are the update's 221 (64 in ``port_groups``, 21
flip-flops, 55 inverters and ties of the update, and the sequencers', stall
flags' and register port's gates) and 61 buffers of the slew and load repair.
A sign-off run of the layout of the fourth row failed ``electrical``, because
a new gate of the STALL address decode sat on ``reg_addr[1]`` ahead of its
port buffer. The stage now moves such loads behind the buffer.

Sign-off
--------

A whole sign-off run of the ECO configuration on the committed state gave:

::

   PASS  frozen       7 of 7 items passed, 83 s
           note: clock_tree: frozen.except allows 21 changes
   PASS  slack        42 of 42 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 1398 s
   SIGNOFF PASS rx_pma_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

======================  ==============  ==============
figure                  base            ECO
======================  ==============  ==============
cells_added                             282
cells_moved                             0
cells_resized                           0
nets_rerouted                           1,172
setup, SS               +92.0 ps        +28.5 ps
hold, FF                +10.3 ps        +8.9 ps
clock skew, top         15.1 ps         17.4 ps
static IR drop, VDD     1.88%           1.88%
power, workload         185.9 mW        186.0 mW
read loop, SS           +178.1 ps       +20.8 ps
======================  ==============  ==============

The base's figures come from its last whole sign-off run on the same
layouts, and the ECO's from the run above. The read loop is taken from the
final timing reports of the base's flow and of the stage. The worst setup
path is still the crossbar's map error, now with 28.5 ps to spare::

   setup/func/SS 0.028451 ns (at least 0), u_crossbar/map_error[3] to
     u_read_control.g_sequencer[0].u_sequencer.deskew_restart$_DFF_P_/D

The group logic adds two gate levels between ``lane_ready`` and
``read_enable``, and the read loop keeps 20.8 ps of its 178.1 ps. The run was
made in a separate checkout of the committed files, where ``lock`` had nothing
to compare, and with the bench as it stood at commit 7748835. The bench of
commit 2af6144, run alone on the same patch, passes its 16 runs as well.

Own checks
----------

The project's own checks of the ECO revision were run on the same layout, by
their commands in ``eco/eco.mk``:

==========================  ==================================================
check                       result
==========================  ==================================================
scan shift                  87 chains shift, longest 232 flip-flops
four-state, RTL             no control output unknown after reset
four-state, netlist         no control output unknown after reset
pin order                   passes
cell mix                    SLVT 3.3% overall, 2.2% in the top
sum of IR drops             slice 0.30% plus top 1.88% = 2.17%, within 3.0%
flat timing                 setup +14.7 ps at SS, hold +8.3 ps at FF, read loop
                            +16.6 ps, skew 80.4 ps across the hierarchy, port
                            paths +20.8 ps setup and +11.5 ps hold
==========================  ==================================================

Not run
-------

The ECO revision's hand-off views and their read-back were not made again on
this layout.

On the base of release 1.1
--------------------------

Release 1.1 rebuilt the base's top with fewer cells (*Runs*, the top's own
cells), and ``make eco`` ran again on its routed database, unchanged but for
two points of ``tools/eco.tcl``:

- The base cells that the ECO's logic no longer uses are removed, where the
  stage put them back in place unloaded before (92 of them in release 1.0).
  The sign-off's ``frozen`` check lets a cell go when its exceptions name it,
  and no other cell moves for it. The stage lists them in its reports, and
  ``eco/flow/frozen_except.py`` writes that list into the ECO's settings;
  any other removed cell fails the check.
- Its repair prices slack up to its margin at 10% of area for 1% of period,
  where the tool's default ended it a few picoseconds past zero, and its
  buffering pass runs whenever setup is short of the margin, not only when it
  misses.

On the first base of release 1.1, before the room on the read control's
paths was kept, the ECO missed setup by 131.3 ps in its own timing, through
the slices' ``lock`` outputs into the start sequencers: that base's repairs
no longer resize the whole design, and the weak gates left on those paths
could not be resized by the ECO. The base now keeps 400 ps of setup on them
after its clock tree.

The sign-off runs of the ECO revision, release 1.0 on commit b35eca2 and
release 1.1 on the layouts of commit ef88a32, both passing:

==========================  ==============  ==============
figure                      release 1.0     release 1.1
==========================  ==============  ==============
cells_added                 282             237
cells_removed               0               82
cells_moved                 0               0
cells_resized               0               0
nets_rerouted               1,172           759
setup at SS                 +28.5 ps        +42.6 ps
hold at FF                  +8.9 ps         +9.8 ps
flat read loop at SS        +16.6 ps        +104.7 ps
==========================  ==============  ==============

The stage's own log of release 1.1::

   eco: netlist: 82 cells of the base that the new logic no longer uses are removed
   eco: after the edit: setup -349.9 ps, hold 9.8 ps
   eco: sized: setup 8.2 ps
   eco: cells: 237 added, 82 removed, 0 moved, 0 resized
   eco: final: setup 12.4 ps, hold 9.8 ps
   eco: passes: 237 cells added or moved, at most 300

The ECO now leaves 63 cells of room under the bound of 300, where release 1.0
left 18.

Release 1.2: REVISION on the base with spares
---------------------------------------------

The patch now adds REVISION at ``0x07``, reading ``0x10`` from eight tie
wrappers, and the base carries spare cells. The ECO's netlist names every
spare of the base with its ties (``eco/flow/scan_netlist.py``), so the
netlist update keeps them, and the stage fails if one goes. The exception
writer refuses a removed or moved spare (``make test-frozen-except``).

The first run on the base with spares added 337 cells. After the edit the
worst path ran from a slice's lock output through three base cells that the
base never needed fast (a ``load_slew`` BUFx2, an AND4x1 and an INVx1 in RVT,
about 100 ps each) into the new group logic, and sizing the new cells left
-144.6 ps, so repair buffered. Raising the base's room on the read control's
fan-in from 400 to 500 ps did not help (-115.4 ps after repair), because
those paths had room in the base. The stage now unlocks the base cells on the
late paths for one repair that swaps them for faster cells of the same
footprint, and locks them again. On the same base that took setup from
-144.6 to +12.8 ps with 17 base cells swapped, and the ECO added 253 cells.

On the release 1.2 base, whose layouts were signed off at commit 61bf030,
the ECO stage of commit 61bf030 gave the first column below. Its crosstalk
bound failed by 65.7 ps of setup and 6.4 ps on the read loop (*Runs*,
crosstalk bound). Commit c543123 adds repeaters behind the held drivers of the
paths that miss with coupling counted, and its ECO on the same base signed off
in a whole run (SIGNOFF PASS) with its own checks passing:

==================  =============  ==================  ==================
figure              release 1.1    1.2, commit 61bf030  1.2, commit c543123
==================  =============  ==================  ==================
cells_added         237            238                 254
cells_removed       82             55                  55
cells_moved         0              0                   0
cells_resized       0              1                   1
nets_rerouted       759            963                 1,027
spares kept         none in base   100 of 100          100 of 100
setup at SS         +42.6 ps       +80.5 ps            +92.9 ps
hold at FF          +9.8 ps        +7.6 ps             +7.5 ps
flat read loop      +104.7 ps      +126.6 ps           +186.8 ps
crosstalk, setup    not checked    -65.7 ps            +14.7 ps
crosstalk, hold     not checked    +3.2 ps             +2.5 ps
crosstalk, loop     not checked    -6.4 ps             +39.0 ps
==================  =============  ==================  ==================

The figures of ``cells_*`` and ``nets_rerouted`` are the sign-off's
``frozen`` check; setup and hold its ``slack`` check; the read loop
``make check-flat-timing-eco`` and the crosstalk rows ``make
check-crosstalk-eco``. The stage's log at commit c543123::

    eco: after the edit: setup -450.0 ps, hold 9.2 ps
    eco: sized: setup -5.2 ps
    eco: base cells: 1 of 103 on 13 late ends swapped in place: setup 22.0 ps
    eco: coupled repair: lifted 8, sized 2, spaced 31, repeaters 3, hold_cells 0
    eco: held drivers: round 1, 7 repeaters, setup -50.7 to -22.3 ps with coupling counted, 56.3 to 61.0 ps with it counted once, routed with 0 violations
    eco: held drivers: round 2, 3 repeaters, setup -22.3 to -4.1 ps with coupling counted, 61.0 to 61.8 ps with it counted once, routed with 0 violations
    eco: held drivers: round 3, 3 repeaters, setup -4.1 to 2.9 ps with coupling counted, 61.8 to 74.5 ps with it counted once, routed with 0 violations
    eco: held drivers: round 4, 3 repeaters, setup 2.9 to 19.5 ps with coupling counted, 74.5 to 74.6 ps with it counted once, routed with 0 violations
    eco: coupled repair again: lifted 1, sized 0, spaced 5, repeaters 0, hold_cells 0
    eco: cells: 254 added, 55 removed, 0 moved, 1 resized

The ECO takes no spare for its own gates. Its hold at FF is the base's worst
path, ``serdes_data[977]`` into ``u_edge_in``, 0.1 ps below the base's +7.6 ps:
the ECO's 21 new flip-flops move the mean clock arrival from which the port
budgets count. Of the 254 cells, 16 are the repeaters against crosstalk, 46
cells under the bound of 300.

Release 1.3: the faster grade
-----------------------------

On release 1.3's base the ECO stage takes the same patch. Its repair with
coupling counted ended at -19.7 ps on the path from the new register
``group_bits[2]``, and the stage now sizes its own cells against coupling
counted twice where a path still misses its margin (*Runs*, faster speed
grade, section ECO revision). The stage's log in the first release run of
release 1.3, commit e403411::

    eco: coupled sizing: setup -19.7 to 12.3 ps with coupling counted, 70.9 to 107.3 ps with it counted once
    eco: cells: 276 added, 82 removed, 10 moved, 37 resized
    eco: final: setup 102.7 ps, hold 10.3 ps
    eco: passes: 286 cells added or moved, at most 300

The ECO keeps every spare. Ten base cells moved in its legalization (1.2:
none), and its swaps in place resized 37 (1.2: one); the 82 unused base cells
that it removes and the ten moved are written into the sign-off's frozen
exceptions by ``make eco-frozen-except``, which the first release run showed
missing: its ``frozen`` check refused release 1.2's 42 names. The whole
sign-off of the ECO revision in that run passed every other check, with
setup at SS +119.1 ps and hold at FF +8.5 ps, 1,303 nets rerouted, and the
second release run signed it off (*Runs*, release run). Flat timing gives
setup +42.1 ps, hold +8.7 ps and the read loop +106.4 ps, and the crosstalk
bound setup +3.2 ps, hold +6.1 ps and the read loop +3.2 ps: the group
conditions cost the loop 65.8 ps with coupling counted twice on this base.
