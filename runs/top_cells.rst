The top's own cells
===================

Release 1.0 placed 15,730 cells of the top's own, against the estimate of
about 10,000. Release 1.1 places 8,828, with the same outline, pins,
pin order, port budgets and function. This record gives each class of cells
with its cause, each change with the trial that judged it, and what remains.

Counts come from ``scripts/cell_classes.py`` (``make cell-classes-rx_pma``), which sorts the cells of a
level's last stage database by the stage that added them and by the names
that each repair gives its cells. Taps, end caps, fill and decap cells are not
placed cells and are not counted. Release 1.0 is counted again here with that
script, on the layout of its release run (commit b35eca2), so that both
columns count alike; its earlier record traced buffers to their loads and
gave 1,950 repeaters from placement, 1,769 after global route and 3,735 hold
buffers for the same 15,730 cells.

Cells by class
--------------

==============================================  ===========  ===========
class                                           release 1.0  release 1.1
==============================================  ===========  ===========
synthesized logic and registers                 4,988        4,956
tie cells                                       3            3
port buffers (one at each port)                 2,012        2,077
repeaters from timed placement                  2,723        374
repeaters from repair after the clock tree      99           27
repeaters from repair after global route        1,857        63
repeaters from repair after detailed route      11           1
rebuilt logic                                   0            19
clock tree buffers                              159          157
hold buffers and delay cells                    3,878        1,151
**placed cells**                                **15,730**   **8,828**
==============================================  ===========  ===========

Release 1.1 figures come from the development build of commit ef88a32,
which the release run rebuilt bit for bit (runs/release.rst).

Trials
------

Each trial built all three levels from the committed flow of release 1.0
(commit 37249f1) with the changes named, in a scratch copy, at ``THREADS=7``.
Counts are from ``scripts/cell_classes.py``; slack is the flow's final report
on the extracted layout (setup at SS, hold at FF, in ps), except where a
sign-off run is named. Hold cells at ``edge_in`` and ``edge_out`` are counted
by the registers that they feed, at the data or the scan input.

===  =================================================  ======  =====  =======  ========  =====  =====
run  change, on the run named                           cells   hold   edge_in  edge_out  setup  hold
===  =================================================  ======  =====  =======  ========  =====  =====
1.0  release 1.0, crossbar clocked 40 ps late           15,730  3,878  2,956    846       49.1   10.4
T2   noise cures off, delay cells free for hold         10,189  2,027  1,894    55        96.7   9.3
T3   T2, hold margin +5 ps before routing               11,726  3,557  2,442    954       97.5   9.5
T5   T3, crossbar not clocked late                      13,399  5,238  2,297    2,835     96.5   10.1
T6   T2, hold margin -20 ps before routing              11,662  3,497  2,688    701       96.1   10.3
T10  T2, crossbar not clocked late                      9,861   1,701  1,293    386       96.9   5.3
T13  T2, timed placement keeps no buffers               9,459   1,468  1,346    72        112.6  7.7
T14  T13, crossbar not clocked late                     11,247  3,263  1,401    1,820     123.6  7.2
T15  T14, hold margin +10 ps after routing              12,638  4,652  1,870    2,699     123.6  11.8
T20  T13, no setup repair before the tree, RVT ports    9,617   1,613  1,255    310       96.8   8.3
T23  T20, setup repair of failing paths only            9,272   1,614  1,238    318       82.2   8.3
T25  T23, crossbar not clocked late                     11,225  3,566  1,181    2,326     120.2  8.5
T26  T23, hold repair of missing ends only              8,708   1,053  1,022    0         70.5   2.7
T27  T26, crossbar clocked 20 ps late                   8,706   1,055  1,023    11        45.7   2.9
T28  T26, crossbar not clocked late                     9,401   1,743  1,023    698       65.3   2.9
T29  T27, hold margin +11 ps after routing              8,804   1,153  1,052    61        45.7   9.5
T32  T29, setup margin +100 ps before routing           8,803   1,144  1,045    59        112.4  8.9
===  =================================================  ======  =====  =======  ========  =====  =====

Sign-off slack runs (``signoff run --only slack``) judged the
margins: T2's slice gave +26.0 ps of setup and +9.4 ps of hold and its
crossbar +32.1 ps and +8.7 ps; T27's top +67.7 ps and +5.1 ps, against
release 1.0's +92.0 ps and +10.3 ps; T32's top +134.6 ps and +10.6 ps.

The changes
-----------

**The router's noise cures** (``tools/tools.mk``, ``PNR_PARTS``). The
router buffers every net into or over a hardened block for edges sharper
than any limit asks, against neighbours that might throw them: after global
route in release 1.0 it found 1,335 such nets and inserted 1,857 buffers in
1,827 nets, and its long-wire cuts in the repair after placement added 458
(47 without them).
No limit of the specification asks for them. With
``set_signoff_parts -noise_cures 0`` at every stage (T2), the repair after
global route added 5 buffers, the ``ram_rdata`` nets went from 2,552
repeaters to 522, and setup at SS in the final report went from +49.1 ps to
+96.7 ps. Slew, capacitance and fanout repair stay, and the final layouts
break no limit.

**Delay cells for hold** (``flow/cells.mk``). The platform's bar on every
cell of fractional drive also bars the kit's delay cells ``HB1xp67`` to
``HB4xp67`` in every repair before routing; only the repair after routing,
whose stage set no bar, sized 2,185 of release 1.0's hold buffers into them. The design now bars the fractional-drive logic cells one by one,
each with the cell that serves instead, and frees the four delay cells for
hold repair alone (``set_hold_only``). Synthesis still bars them, and its
netlists are those of release 1.0. A SerDes bit now takes one delay cell
where it took a chain of about three buffers. The tool's port buffering
takes the smallest usable buffer, which became ``HB1xp67`` (T1, not
tabled), so each level now names its port buffer: ``BUFx3`` in SLVT at the
partitions, as in release 1.0, and ``BUFx2`` in RVT at the top, whose 2,077
port buffers in SLVT put 28.3% of its placed cells in that threshold before
repair, over the design's 28% bound.

**Hold repair of missing ends only** (``REPAIR_TIMING_ARGS`` and
``ROUTED_HOLD_ARGS`` in ``flow/rx_pma/config.mk``). By default the tool's
hold repair pads ends that already meet its margin. At the top that padded
the ``edge_out`` bits at each stage: in T25, 694 of the 800 bits carried three
delay cells and met hold by 44.5 ps on average on the routed layout, where the
two bits without any cell met it by 41.6 ps. With ``-hold_missed_only`` (T26) each
``edge_in`` bit takes one delay cell and the ``edge_out`` bits none. Hold
margins before routing did not help: +5 ps (T3) and -20 ps (T6) both
added cells at each later stage.

**Setup repair of failing paths only** (``-few_cells``). For one failing
end the tool resizes and buffers the whole design: a scan output that missed
before the tree took 458 buffers on paths that met (T20 to T23).

**No setup repair before the tree at the top** (``PLACE_SETUP_REPAIR_rx_pma``
in the ``Makefile``). Before its tree the top times its partitions' outputs
from the ideal clock edge, so that each reads later by the partition's
insertion delay (225 ps at SS) than once the tree stands; one scan output
read -180 ps there and drew 468 buffers. The repair after the tree times the
built tree.

**Timed placement keeps no buffers** (``GPL_KEEP_OVERFLOW = 0``). Timed
global placement prices its nets with a virtual repair and kept its 905
buffers, placed while the cells still sat heaped (T13: placement repeaters
939 to 750).

**The crossbar's clock lag, 40 ps to 20 ps** (``CROSSBAR_CLOCK_DELAY``). With
hold repair of missing ends only, the crossbar clocked as the tree gives needs
698 delay cells on ``edge_out`` (T28), 20 ps late 11 (T27) and 40 ps late none
(T26). Release 1.1 takes 20 ps, which spends half the skew of release 1.0's
plan for 11 cells; the sign-off's skew across the hierarchy is in
runs/release.rst.

**Margins kept**. With only missing ends padded, the top's hold at FF fell to
+5.1 ps at sign-off (T27). The repair after routing now keeps 11 ps of hold at
the top (T29), 98 cells more, for +10.6 ps at sign-off (T32). With only
failing paths repaired, setup at SS fell to +67.7 ps at sign-off (T27); the
repairs before routing now aim 100 ps past zero at SS (T32), for +134.6 ps.

**Room for the ECO** (``READ_CONTROL_SETUP_MARGIN``). The ECO lengthens the
paths from the slices' lock outputs into the read control's sequencers by
about 240 ps at SS, and may add cells but not move or resize the base's.
Release 1.0 kept room on those paths only because its repairs resized the
whole design; on the base of T32 the ECO missed setup by 131 ps. A step after
the tree now repairs those paths alone, every other cell and the partitions
held, to a margin: at 300 ps (on the partitions of the trial below) the ECO
still missed by 1.4 ps, at 340 ps it met setup with 292 cells added and
+10.2 ps, at 400 ps with 238 cells and +1.3 ps, and with the
ECO's own repair pricing slack higher (``tools/eco.tcl``) with 269 cells and
+8.9 ps. Release 1.1 takes 400 ps, at the cost of 25 cells in the base.

**Partitions**. They rebuild with the barred list, the delay cells and the
noise cures off; their flows are otherwise unchanged. A trial with hold
repair of missing ends only in the partitions too saved 217 cells in each
slice and 207 in the crossbar, but the crossbar's faster outputs then needed
848 delay cells on ``edge_out`` at the top; it was not taken.

Margins against release 1.0
---------------------------

From the release runs of both releases (commit b35eca2 and commit 208a294),
at SS for setup and FF for hold; flat figures come from
``make check-flat-timing`` and ``make check-flat-timing-eco``:

================================  ================  ================  ==================
figure                            release 1.0       release 1.1       trade
================================  ================  ================  ==================
setup, slice                      +25.5 ps          +26.0 ps
hold, slice                       +10.6 ps          +9.4 ps           named below
setup, crossbar                   +33.8 ps          +32.1 ps          named below
hold, crossbar                    +8.2 ps           +8.7 ps
setup, top                        +92.0 ps          +131.2 ps
hold, top                         +10.3 ps          +10.6 ps
setup, ECO revision               +28.5 ps          +42.6 ps
hold, ECO revision                +8.9 ps           +9.8 ps
flat setup, base / ECO            +23.2 / +14.7     +23.8 / +12.4     ECO named below
flat hold, base / ECO             +8.3 / +8.3       +8.7 / +8.7
flat read loop, base / ECO        +178.2 / +16.6    +170.2 / +104.7   base named below
clock skew across levels, flat    80.4 ps           72.8 ps
read-loop endpoint skew, flat     29.8 ps           28.9 ps
================================  ================  ================  ==================

The trades, each with its figure and reason:

- The slice's hold at FF, +9.4 ps against +10.6 ps, is a scan shift path
  across a clock-gated branch (``g_pcs[6]`` lane number to ``g_pcs[7]``'s scan
  input). The slice's flow is unchanged but for the delay cells, the barred
  list and the router's settings, which moved its hold repair; the slice keeps
  more than its routed repair's aim of 5 ps and the 4 to 6 ps by which flat
  timing reads a partition worse.
- The crossbar's setup at SS, +32.1 ps against +33.8 ps, on a ``ram_rdata``
  input into its ``lane_in`` registers, from the same flow changes; it keeps
  more than the routed repair's aim of 12 ps, and the port's budget is the
  specification's.
- The base's flat read loop, +170.2 ps against +178.2 ps: the read control's
  cells are no longer sized up by the repair of the whole design. The loop
  keeps 170 ps of its cycle, against 45 ps that the ECO's gate level needs.
- The ECO's flat setup, +12.4 ps against +14.7 ps, is a path from a slice
  into a start sequencer in flat timing; the ECO's own sign-off setup rose
  from +28.5 ps to +42.6 ps, and its flat read loop from +16.6 ps to
  +104.7 ps.

What remains
------------

Each class of release 1.1, with its cause:

- **Synthesized logic and registers, 4,956.** The top's netlist as
  synthesized: the 1,024 ``edge_in`` and 800 ``edge_out`` registers, each
  with the inverter behind its scan flip-flop's inverted output, the read
  control, the register port and the reset synchronizers. Its count moves by
  a few tens between layouts as repair rebuilds or removes cells.
- **Port buffers, 2,077.** One at each port that switches, as the sign-off
  requires.
- **Repeaters from placement, 374.** The repair of slew and capacitance
  limits (``repair_design``), on nets that break a limit or meet it too
  narrowly for the wires to come: 238 on the outer slices' ``ram_rdata``
  nets (below), 81 on the edge registers' nets and 35 on ``spacing``.
- **Repeaters after the clock tree, 27, after global route, 63, after
  routing, 1.** The room kept for the ECO on the read control's paths, and the
  few failing paths of each stage, most of them scan outputs timed at half
  the period in func.
- **Clock tree buffers, 157.** The top's tree and the crossbar's lag of one
  buffer.
- **Hold cells, 1,151.** 1,052 at ``edge_in``: of its 1,032 registers (the
  SerDes bits and their valids), 1,014 take one delay cell at the data
  input, 6 take two and 12 none, and the rest of the cells stand at scan
  inputs; 61 at ``edge_out``, the crossbar's outputs that
  the 20 ps lag does not cover; the rest on scan inputs. The ``edge_in`` need
  is the insertion delay's derates (below) against a minimum input delay of
  zero.
- **Rebuilt logic, 19, and tie cells, 3.**

The estimate of about 10,000 placed cells is met: 8,828.

Insertion delay
---------------

The derates cost each ``edge_in`` path the 5% of the whole insertion delay
on both sides, since the port's reference register shares no part of the
capturing register's clock path in the timer: at FF in release 1.1 the
reference reads 179.8 ps early and the capture 208.9 ps late, about
19 ps of the need. The partitions' insertion target of 225 ps
at SS follows the slices' gated branches: their tree runs root, two levels,
the clock gate and two levels below it (201.8 to 218.7 ps before any
padding), and the crossbar is padded from 175 ps to meet them. A slice tree
50 ps shorter would cut about 3 ps of the ``edge_in`` need, where each bit
needs about 28 ps beyond its port buffer, 19 ps of it the derates, and
takes one delay cell either way; it would also take a new tree structure in the slices. The insertion
stays, and with it the crossbar's padding and the clock power it costs.

The ``ram_rdata`` wires
-----------------------

Each slice puts its 200 ``ram_rdata`` pins on the east edge's top 27 um on
M6, the edge that faces the crossbar in all four slices (the eastern two are
mirrored). The crossbar takes them on its west and east edges over their
whole height, bit by bit in rows, as its routing needs. The inner slices'
wires cross the 10 um channel to the crossbar and run down it; the outer
slices' wires have no horizontal layer over the inner slice (the partitions
use M2 to M6 and the top adds only M7, a vertical layer), so they climb the
channel beside their slice, cross over the inner slice in the north channel
on M4 and M6, and come down the channel beside the crossbar on M5 and M7:
on average 72 um across and 52 um up or down. Their repeaters stand in those
channels. In release 1.0 these nets held 2,552 repeaters, most of them the
noise cures' and timed placement's; in release 1.1 they hold 238, all
from the repair of slew and capacitance limits on the outer slices' nets,
none from timing, and the inner slices' nets need none. Spreading the slice's
pins over the whole edge at the crossbar's row heights would make the inner
wires straight, which need no repeater already, and lengthen the outer ones
by their climb to the north channel and back; it was not taken.
