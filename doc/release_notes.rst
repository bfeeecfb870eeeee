Release notes
=============

Release 1.1
-----------

Release 1.1 recovers the top's own cells and their power. The outline, pins,
pin order, port budgets, partitions' pins and the function of both
revisions are those of release 1.0, and so are the bench and the model; the
RTL is unchanged. Only the layout flow changed, so the chip can take either
release in the same place.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The top placed 15,730 cells of its own in release 1.0 against the estimate of
about 10,000, most of them serving no limit. Each cause was removed where it
lies (*Runs*, the top's own cells):

- The router no longer buffers nets into or over the partitions for edges
  sharper than any limit asks (its noise cures, ``tools/tools.mk``).
- The kit's delay cells ``HB1xp67`` to ``HB4xp67`` serve hold repair, one cell
  where a chain of buffers stood; the design's barred list is decided cell by
  cell (``flow/cells.mk``). Synthesis bars them still.
- Hold repair pads only the ends that miss its margin, and at the top setup
  repair changes only the cells of failing paths; the top has no setup repair
  before its tree, whose ideal clock read its partitions' outputs 225 ps
  late, and timed placement keeps no buffers of its virtual repair.
- The crossbar is clocked 20 ps late instead of 40 ps.
- The top keeps its margins: 11 ps of hold after routing, 100 ps of setup
  before it, and 400 ps of setup on the paths into the read control that the
  ECO lengthens.
- The ECO removes the base cells that its logic no longer uses, where release
  1.0 left 92 of them in place unloaded.

Figures
~~~~~~~

A whole sign-off from a fresh clone with an empty build folder (``make
signoff``, then ``make handoff``) at the release commit gave SIGNOFF PASS for
every configuration, and both revisions' own checks and the hand-off
read-back passed (*Runs*, release run). Release 1.0's figures are those of
its own release run, at commit b35eca2.

==============================  ==============  ==============
figure                          release 1.0     release 1.1
==============================  ==============  ==============
top's own placed cells          15,730          8,828
slice placed cells              16,332          16,173
crossbar placed cells           24,230          24,527
setup at SS, slice              +25.5 ps        +26.0 ps
hold at FF, slice               +10.6 ps        +9.4 ps
setup at SS, crossbar           +33.8 ps        +32.1 ps
hold at FF, crossbar            +8.2 ps         +8.7 ps
setup at SS, top                +92.0 ps        +131.2 ps
hold at FF, top                 +10.3 ps        +10.6 ps
setup at SS, ECO                +28.5 ps        +42.6 ps
hold at FF, ECO                 +8.9 ps         +9.8 ps
ECO cells added, removed        282, 0          237, 82
clock skew across levels, flat  80.4 ps         72.8 ps
read loop, flat, base / ECO     +178.2 / +16.6  +170.2 / +104.7
power, workload                 185.9 mW        182.5 mW
top's own power                 11.75 mW        8.93 mW
==============================  ==============  ==============

Power by level, in mW at the workload, from the sign-off's ``power`` check
(``scripts/power_table.py``); the top's own power is its total less its
partitions':

==========================  =======  =======  ==========  =============
level and release           total    clock    sequential  combinational
==========================  =======  =======  ==========  =============
slice, 1.0                  40.28    1.78     3.32        3.61
slice, 1.1                  40.16    1.77     3.32        3.50
crossbar, 1.0               13.07    1.54     4.82        6.71
crossbar, 1.1               12.95    1.56     4.82        6.56
top's own, 1.0              11.75    1.91     4.28        5.56
top's own, 1.1              8.93     1.94     4.39        2.59
==========================  =======  =======  ==========  =============

The slice's SRAMs take 31.56 mW of its 40.16 in both releases. The slice's
hold and the crossbar's setup end a little below release 1.0: their layouts
changed only by the delay cells in hold repair and the router's settings, and
both keep more than the repair's aims (5 ps of hold, 12 ps of setup after
routing). The top's clock power rose by 0.03 mW and its sequential power by
0.11 mW; their causes were not traced.

Known limitations
~~~~~~~~~~~~~~~~~

- The slice's hold at FF and the crossbar's setup at SS are 1.2 ps and 1.7 ps
  below release 1.0's.
- The crossbar's clock is planned 20 ps late, to spare delay cells at
  ``edge_out``.
- The insertion delay stays at 225 ps in the partitions, set by the slices'
  gated branches, and its derates cost each SerDes input one delay cell.
- The SRAM has a typical-only timing view, so the paths, power and drop
  through it are estimates.
- The three SPEF files of each hand-off hold one extraction, because the kit
  has one set of RC rules.
- The testbench cannot see the exact cycle in which a STALL set meets its
  clear, and a few mutants survive that the ports cannot reveal
  (*Testbench*, section Mutants).

Release 1.0 builds from its own commit, b35eca2: ``git checkout b35eca2``
and ``make THREADS=7 signoff``, as its release run did (*Runs*, release run).

Release 1.0
-----------

Release 1.0 of the receive PMA lane demux and breakout gearbox holds two
revisions of the hard macro ``rx_pma``. Both share the outline, the pins, the
partitions, the power grid, the clock tree and the scan chains, so either can
stand in the same place of the chip.

=============  ==============================================================
revision       what it is
=============  ==============================================================
base           the design of *Receive PMA lane demux and breakout gearbox*,
               built from the RTL and flow of this release
ECO            the base revision's routed top with a functional change made
               on it by the scripted ECO stage (``make eco``)
=============  ==============================================================

Differences
~~~~~~~~~~~

================================  =========================  ===========================
behavior                          base                       ECO
================================  =========================  ===========================
read enable                       one for all 32 PCS lanes   one for each port group of
                                                             the mode
a FIFO that runs dry stalls       every lane                 the lanes of its group
restart on a lane's error         every lane                 the lanes of its group
stall flags                       none                       eight, in register STALL
                                                             (``0x06``)
behavior in 1x800G                as specified               cycle for cycle as the base
================================  =========================  ===========================

*Receive PMA lane demux and breakout gearbox*, section Revisions, specifies
the ECO revision, and *Receive PMA interface*, section Registers, gives
STALL. The ECO changes only the top's read control and register port. The
partitions' layouts, views and sign-off are the base revision's.

Sign-off
~~~~~~~~

A whole sign-off from a fresh clone with an empty build folder (``make
signoff``, then ``make handoff``) at the release commit gave these verdicts,
and the project's own checks of both revisions passed (*Runs*, release run):

=========================  ==========  =============  ===========  =========
configuration              verdict     setup at SS    hold at FF   IR drop
=========================  ==========  =============  ===========  =========
``lane_pair``              PASS        +25.5 ps       +10.6 ps     0.30%
``reorder_crossbar``       PASS        +33.8 ps       +8.2 ps      0.17%
``rx_pma``, base           PASS        +92.0 ps       +10.3 ps     1.88%
``rx_pma_eco``, ECO        PASS        +28.5 ps       +8.9 ps      1.88%
=========================  ==========  =============  ===========  =========

The ECO stage adds 282 cells in the top, moves and resizes none, and touches
no partition. Both revisions have the outline 299.1 x 149.0 um.

Known limitations
~~~~~~~~~~~~~~~~~

- The ECO revision's margins are thin: 282 of the 300 cells that the stage
  may add, +16.6 ps on the read loop in flat timing, and +8.9 ps of hold.
- The crossbar's clock is planned 40 ps late, to spare hold buffers at
  ``edge_out``, and the clock skew across the hierarchy is 80.4 ps of the
  100 ps allowed.
- The ECO leaves 92 base cells that its logic no longer uses in place,
  unloaded.
- The SRAM has a typical-only timing view, so the paths, power and drop
  through it are estimates.
- The three SPEF files of each hand-off hold one extraction, because the kit
  has one set of RC rules.
- The testbench cannot see the exact cycle in which a STALL set meets its
  clear, and a few mutants survive that the ports cannot reveal
  (*Testbench*, section Mutants).
