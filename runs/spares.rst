Spare cells in every level
==========================

The commits that this record names for its trials belong to release 1.2's
development history, which was not kept: their changes stand in commits
9d9d59f to 61bf030, on which the release 1.2 layouts were built again.

Release 1.2's base places spare cells in every level right after global
placement, by the rule in *Receive PMA lane demux and breakout gearbox*,
section Spare cells: one group of six gates and a tie cell for every 600
cells that the level holds at that point, rounded up, and in the top four
spare scan flip-flops on each clock. Every level was built from nothing with
``make THREADS=7 signoff-layouts`` at commit 657ba5a, and again at commit
5f0ad36, whose change to the floorplan check reran every stage from placement on and
gave the same final DEF at every level. The sign-off's ``slack`` check was
run on each level, and its ``structure`` and ``equiv`` checks on every level
but the crossbar, which had ``structure`` alone, each with ``--only``.

Counts and sites
----------------

=================  =========  ======  =====  =======  ======  =======  =======  =====  =======  ======  ======  ==========
level              cells (1)  groups  INVx2  NAND2x1  NOR2x1  AOI22x1  OAI22x1  BUFx2  TIELOx1  SDFHx1  spares  placed (2)
=================  =========  ======  =====  =======  ======  =======  =======  =====  =======  ======  ======  ==========
lane_pair          15,583     26      26     26       26      26       26       26     26       0       182     16,561
reorder_crossbar   24,354     41      41     41       41      41       41       41     41       0       287     24,596
rx_pma             7,072      12      12     12       12      12       12       12     20       8       100     9,090
=================  =========  ======  =====  =======  ======  =======  =======  =====  =======  ======  ======  ==========

(1) after global placement, which the rule counts. (2) in the final layout,
spares included, taps and fill not.

In both partitions the groups spread over the free rows, and every square of
the floorplan check's 3 x 3 grid holds some. The top's register port and
read control lie between x = 140.6 and 175.2 um in the north channel after
global placement, and that span holds 7 groups and the 8 spare flip-flops.
One group stands in the south strip and four in the channels between the
partitions. The floorplan check passes on every placed level, and also on
the final layouts.

Every spare kept its master through the clock tree, the repairs, routing and
fill, and none moved more than 1.6 um after detailed placement. Each spare
flip-flop ended on a leaf buffer of its own clock, among 9 to 24 clock
pins, for example::

    spare_ff_clk_0      clknet_leaf_106_clk      driven by clkbuf_leaf_106_clk, 24 sinks
    spare_ff_reg_clk_0  clknet_leaf_2_reg_clk    driven by clkbuf_leaf_2_reg_clk, 9 sinks

The repairs report each group's tie net as a constant output that they leave
alone::

    [WARNING RSZ-9918] 26 constant output(s), such as spare_g0_tie/L, hold too many pins ...

Margins against release 1.1
---------------------------

Setup at SS and hold at FF from the sign-off's ``slack`` check, against the
whole sign-off run of release 1.1 (commit 208a294):

=================  ==============  ==============  =============  =============  =============  =============
level              setup SS, 1.1   setup SS, 1.2   hold FF, 1.1   hold FF, 1.2   placed, 1.1    placed, 1.2
=================  ==============  ==============  =============  =============  =============  =============
lane_pair          +26.0 ps        +21.0 ps        +9.4 ps        **-3.1 ps**    16,173         16,561
reorder_crossbar   +32.1 ps        +37.3 ps        +8.7 ps        +9.3 ps        24,527         24,596
rx_pma             +131.2 ps       +124.8 ps       +10.6 ps       +8.6 ps        8,828          9,090
=================  ==============  ==============  =============  =============  =============  =============

The slice fails hold by 3.1 ps at FF (and by 0.8 ps at TT) on one path into
an SRAM, whose view is typical only, so that the figure is an estimate::

    fail hold/func/FF: -0.003114 ns (at least 0), read_enable[1] to g_fifo[2].u_fifo.u_ram.u_sram/ren_in

The spares take no clock in a partition, so the change comes from the
placement that they shift. The slice's tree came out with five levels and its
root buffer in the middle of the core, at (22.1, 57.8) um, where release
1.1's had six levels and its root at (19.0, 125.6) um beside the SRAMs. The
SRAM branches start at that root, so the branches to the two northern SRAMs
now run about 70 um, and even the shortest chain tried (four buffers) clocks
the SRAMs only 13.4 to 31.8 ps ahead of the registers at SS, against an aim
of 35 ps (28.3 to 37.1 ps in release 1.1). The read enables, which the SRAM must hold
for 50 ps, lost that lead. The repair after routing stopped at +2.8 ps on its
own extraction, because more delay would have cost the read loop's setup::

    [INFO RCX-0992] At some ends more of -hold_margin would cost the setup margin. There the rounds keep 2.124.

The delay cell that it put on ``read_enable[0]`` (``hold2025``, 28.0 ps at
SS) is on the slice's worst setup path, ``read_enable[0]`` to
``g_fifo[0].u_fifo.level[4]``, which explains the 5 ps of setup lost.

The crossbar gained setup overall, but its output paths lost 15 ps
(``xbar_data[578]`` at +37.3 ps, against +52.7 ps in release 1.1). The repair
after placement changed the threshold of 3,185 cells (691 in release 1.1),
among them most output buffers, which ended as BUFx2 in RVT (731 of them)
where release 1.1 had them in LVT (694). On the worst output path of the
flow's report the buffer delays 71.5 ps at SS, against 53.4 ps for release
1.1's, a BUFx2 in SLVT.

The top's worst setup path is ``scan_in[23]`` to ``u_pair_1/scan_in[7]``.
The slice's view now asks about 26 ps more setup at ``scan_in[7]``. The data
path behind that pin is the same delay cell at nearly the same place, so the
difference is the clock of the chain's first flip-flop in the slice's new
tree. The top's
own tree reaches the port reference register 34 ps earlier (305.0 ps against
338.8 ps), which gives most of it back. The top's worst hold path,
``serdes_data[999]`` to ``u_edge_in.staged_data[999]`` (+8.6 ps), has its
capture register clocked 26 ps after the port reference register at FF. The
repair after routing reached +11.0 ps on its own extraction, as in release
1.1 (+11.1 ps), and the sign-off reads 2.4 ps less on that path. On the
SerDes inputs 205 delay cells drive another delay cell, against 7 in release
1.1, and the top holds 1,345 hold cells against 1,151. With the 100 spares these make most of
the top's 262 extra cells.

Other checks of this build
--------------------------

======================================  =========================================================
check                                   result
======================================  =========================================================
sign-off ``structure``                  pass at every level, with no entry for the spares
sign-off ``equiv``                      pass for the slice and the top (not run on the crossbar)
placed-netlist equivalence              equal at every level, spare flip-flops included
floorplan check, its bad cases          pass, and fails each bad case
scan shift                              87 chains shift, longest 212 in the top
four-state runs, RTL and netlists       pass
cell mix                                SLVT 5.7% overall, within 28%
pin order                               pass at every level
flat timing                             read loop +184.3 ps, skew 75.0 ps, endpoint skew 28.0 ps
======================================  =========================================================

The rest of the sign-off was not run on these layouts (among it ``drc``,
``lvs``, ``ir``, ``power``, ``clocks``, ``electrical`` and ``gatesim``), nor
the summed IR drop, the ECO revision on this base or the hand-off. The
slice's hold miss is open and stands in ``signoff/pending``.

Release 1.2 layouts
-------------------

Three changes followed the build above, each at its cause:

- The slice's hold miss came from SRAM branches that started at a tree root
  in the middle of the core. A branch may now be two or three buffers long
  (commit 7769522), and the SRAMs lead the registers' mean latency by 30 ps
  instead of 35 (commit 7b80af3): at 35 ps a slice's SRAMs led by up to
  42 ps, and flat timing gave 103.8 ps of skew across the hierarchy and
  57.8 ps between read-loop endpoints, both over their limits.
- The route step repairs the long nets that miss with coupling counted
  twice (*Runs*, crosstalk bound).
- The ECO swaps the base's own cells on its late paths in place (*Runs*, ECO
  on the routed top).

The layouts of commit 61bf030, rebuilt from nothing at 7 threads, gave these
figures in whole sign-off runs, each SIGNOFF PASS (``runs/signoff.csv``);
release 1.1's come from its release run at commit 208a294:

=================  ==============  ==============  =============  =============  =============  =============
level              setup SS, 1.1   setup SS, 1.2   hold FF, 1.1   hold FF, 1.2   placed, 1.1    placed, 1.2
=================  ==============  ==============  =============  =============  =============  =============
lane_pair          +26.0 ps        +12.2 ps        +9.4 ps        +7.4 ps        16,173         16,409
reorder_crossbar   +32.1 ps        +37.3 ps        +8.7 ps        +9.3 ps        24,527         24,596
rx_pma             +131.2 ps       +135.8 ps       +10.6 ps       +7.6 ps        8,828          8,960
rx_pma_eco         +42.6 ps        +80.5 ps        +9.8 ps        +7.6 ps        8,983          9,143
=================  ==============  ==============  =============  =============  =============  =============

The ECO of commit c543123, on the same base, adds the repeaters against
crosstalk (*Runs*, crosstalk bound) and signed off with setup +92.9 ps at SS,
hold +7.5 ps at FF and 9,159 placed cells.

Flat timing of the same layouts (``make check-flat-timing``,
``make check-flat-timing-eco``):

==============================  ================  ================
figure                          release 1.1       release 1.2
==============================  ================  ================
setup, base / ECO               +23.8 / +12.4     +22.2 / +22.2
hold, base / ECO                +8.7 / +8.7       +9.3 / +9.1
read loop, base / ECO           +170.2 / +104.7   +211.0 / +126.6
clock skew, base / ECO          72.8 / 73.2       79.2 / 80.4
loop endpoint skew, base / ECO  28.9 / 29.3       42.3 / 42.2
==============================  ================  ================

Slack and skew are in ps. The ECO of commit c543123 keeps the flat setup,
hold and skews and reads the loop with +186.8 ps.

Trades
~~~~~~

- The slice keeps +12.2 ps of setup at SS (+26.0 ps in release 1.1) and
  +7.4 ps of hold at FF (+9.4 ps). Both worst paths run from ``read_enable``
  into the SRAMs, whose view is typical only. The spares shift the slice's
  placement, its tree root stands in the middle of the core, and the SRAM
  branches that give the SRAMs their hold leave less setup on the same pins.
  Both stay above the flow's aims after routing (12 ps and 5 ps).
- The top and the ECO keep +7.6 ps of hold at FF (+10.6 ps and +9.8 ps). The
  worst path is a SerDes input into ``u_edge_in`` (``serdes_data[977]``), as
  in release 1.1. The repair after routing aims at 11 ps on its own
  extraction, and the top's tree, rebuilt on the slices' new views, leaves
  the sign-off 3.4 ps less on that path. The cause is traced below, in
  section Hold of the SerDes inputs.
- The skews across the hierarchy and between the loop's endpoints grew by
  6 to 14 ps, because the SRAMs lead by up to 39 ps and are the earliest clock
  pins. Both stay within their limits of 100 ps and 50 ps.

The top's clock power rose from 1.94 to 2.24 mW: its tree has 119 leaf
buffers and 54 trunk buffers against 103 and 39, and the partitions' clock
pins load it with 51.8 fF against 22.1 fF, since the slices' SRAM branches
now start closer to their clock pins (``make power-trace`` against release
1.1's build). The eight spare flip-flops draw 5.8 uW, of which 4.7 uW at
their clock pins. The spare gates' power is separated below, in section
Power of the spares.

Hold of the SerDes inputs
-------------------------

``make serdes-hold`` times the routed top at FF with the partitions' views,
the flow's extraction and the top's constraints, and splits the hold slack of
each ``serdes_data`` port's worst path into its data delay, from the port to
the capture pin, and its capture offset: the capture register's clock arrival
less the port's arrival, with the register's hold time and the 8 ps of hold
uncertainty. The ports' arrivals count from the mean clock arrival at the
top's registers, so the offset shows how late a capture register's clock comes
against that mean. It was run on the release 1.2 build and on release 1.1's
layouts, rebuilt with ``make THREADS=7 signoff-layouts`` at commit 5c52f14
(``HOLD_BUILD=... HOLD_LABEL=release_1.1``). The router's timer reads these
paths 2 to 3 ps better than the sign-off does:

==============================  ===========  ===========
figure, 1,024 ports             release 1.1  release 1.2
==============================  ===========  ===========
least hold slack                +11.8 ps     +9.5 ps
1st percentile                  +11.9 ps     +9.6 ps
median                          +16.9 ps     +16.7 ps
ports under 12 ps               18           185
data delay, median of all       54.9 ps      51.6 ps
capture offset, median of all   38.3 ps      37.0 ps
capture offset, largest         42.4 ps      44.0 ps
data delay, 50 least            47.2 ps      48.4 ps
capture offset, 50 least        35.1 ps      38.6 ps
==============================  ===========  ===========

The 50 least paths keep the same data delay within 1.2 ps, but end at
registers whose clock comes 3.5 ps later against the mean arrival, and the
latest capture clock is 1.6 ps later than in release 1.1. The tree of release
1.2 reaches the top's registers 16 ps earlier at FF (mean arrival 164.9 ps
against 181.0 ps): it was rebuilt with 119 leaf and 54 trunk buffers against
103 and 39 for the slices' new clock pins (section Margins against release
1.1), and the leaves of ``u_edge_in`` in the south strip came out later against
the mean than before. Hold repair pads only the ends that miss its margin,
and these ends met it, so they keep what the tree gives them. The drop of
the top's sign-off hold from +10.6 to +7.6 ps is this shift of the capture
clocks; which leaf buffers moved was not broken down further.

Power of the spares
-------------------

``make spare-power`` sums the spare cells' rows of the per-instance table
that each whole sign-off run's power check writes (typical corner, the
workload's activity). Figures from the release 1.2 runs in ``build/signoff``:

=================  ================  =====  ========  ===========  =========
level              class             cells  internal  leakage      of level's
                                                                   leakage
=================  ================  =====  ========  ===========  =========
lane_pair          spare gates       156    0         0.0161 uW    0.003%
lane_pair          tie cells         26     0         0.0000 uW    0.000%
reorder_crossbar   spare gates       246    0         0.0254 uW    0.276%
reorder_crossbar   tie cells         41     0         0.0001 uW    0.001%
rx_pma             spare flip-flops  8      5.822 uW  0.0191 uW    0.211%
rx_pma             spare gates       72     0         0.0074 uW    0.082%
rx_pma             tie cells         20     0         0.0000 uW    0.000%
=================  ================  =====  ========  ===========  =========

The spare gates' inputs are tied, so they draw only leakage, about 0.1 nW a
gate in RVT at the typical corner. The slice's leakage (531 uW) is mostly the
SRAMs'. The spare flip-flops draw internal power at their clock pins, as
section Margins against release 1.1 gives. In A1 the ten spare gates that the
metal step connects switch with the read of ``0x07``, and draw 0.002 uW.

Release 1.3 layouts
-------------------

Release 1.3 keeps the spare-cell rule and signs off at 0.888 ns (*Runs*,
faster speed grade). The first release run of release 1.3, at commit
e403411, placed one spare group for every 600 cells counted after global
placement, as the floorplan check shows:

=================  =========================  ===========  ====================
level              cells counted              groups       spare cells
=================  =========================  ===========  ====================
lane_pair          14,719                     25           175
reorder_crossbar   24,277                     41           287
rx_pma             7,079                      12           100, 8 flip-flops
=================  =========================  ===========  ====================

The slice holds one group fewer than in release 1.2 (26), since the lock
unit's restructuring took 3% off its synthesized area. Its margins traded
for the spares in release 1.2 are back, at the shorter period: setup at SS
+45.2 ps against +12.2 ps at 0.941 ns (+26.0 ps in release 1.1), and hold at
FF +9.9 ps against +7.4 ps (+9.4 ps in release 1.1), from the new port
budgets and the clock root beside the pin. The top's hold at FF is +7.5 ps
against +7.6 ps; its worst hold path is now ``u_pair_2``'s ``lane_number``
into the crossbar, not a SerDes input (*Runs*, faster speed grade). The
sign-off's figures are those of the whole runs of that release run.
