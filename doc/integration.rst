Integration notes
=================

``rx_pma`` is a hard macro of one port. The switch places 64 of them. This
page tells you what the chip needs to know to place, feed, clock and time it.

Two builds ship from one base. The base revision (A0) stalls all 32 PCS
lanes whenever any FIFO runs dry. The ECO revision (B0) is made from the base
revision's routed layout: it splits the read enable by port group and adds
the STALL register. Both have the same outline, pins, power grid, clock tree
and scan chains, so either can stand in the same place of the chip.
Whatever this page does not mark as one build's holds for all.

The figures on this page are those of release 1.5. They come from whole
sign-off runs of its layouts, made again from a fresh checkout beside the
locked limits: every level and the ECO built from nothing, ``signoff run`` of
the slice, the crossbar, the top and the ECO revision, the project's own
checks of both builds, and ``make handoff``.

Builds and REVISION
-------------------

Read REVISION at ``0x07`` to tell the builds apart. It is read-only, does not
depend on any reset or mode, and a write to it is ignored and acknowledged
(*Receive PMA interface*, section Registers):

===========================  ==========  =====================================
build                        REVISION    masks against the base
===========================  ==========  =====================================
A0, base revision            ``0x00``    -
B0, ECO revision             ``0x10``    all layers
===========================  ==========  =====================================

Release 1.3.1's base also had a metal step, A1 (``0x01``). Release 1.5's
base is laid out anew with the mends of *Release notes*, and it reads
``0x00`` as release 1.3.1's did, so REVISION does not tell the two bases
apart.

Every level carries spare cells for later metal steps: one group of INVx2,
NAND2x1, NOR2x1, AOI22x1, OAI22x1 and BUFx2 on a tie-low cell for every 600
cells. The slice holds 25 groups (175 cells), the crossbar 41 (287), and the
top 12 with eight spare scan flip-flops, four on each clock, on leaves of the
trees (100 cells). Most of the top's groups and all its flip-flops stand in
the north channel beside the register port and the read control. The ECO
revision keeps every spare. In the
ECO revision each REVISION bit comes from a tie cell of its own, so that a
later metal step can change any bit.

Hand-off
--------

``make handoff`` writes each build's views under ``build/handoff/base`` and
``build/handoff/eco``:

============================  ===============================================
file                          content
============================  ===============================================
``rx_pma.gds``                layout, with the partitions' layouts merged in
``rx_pma.lef``                abstract, pins and obstructions by layer
``rx_pma_slow.lib``           timing view at SS, 0.63 V, 100 C
``rx_pma_typical.lib``        timing view at TT
``rx_pma_fast.lib``           timing view at FF
``rx_pma.v``                  routed netlist of the top, partitions as cells
``rx_pma_slow.spef``          parasitics of the top at SS
``rx_pma_typical.spef``       parasitics at TT
``rx_pma_fast.spef``          parasitics at FF
``rx_pma_func.sdc``           constraints of the functional mode
``rx_pma_shift.sdc``          constraints of scan shift
``rx_pma_pins.csv``           the team's pin-order file of the top
``rx_pma_serdes_pins.csv``    the south edge's SerDes pins, west to east
``rx_pma_pcs_pins.csv``       the south edge's PCS pins, west to east
============================  ===============================================

The kit has one set of RC rules for every corner, so the three parasitics
files hold the same extraction. The Liberty views are written one corner per
session, from constraints without the driving-cell lines, so that no view
carries another corner's clock-to-output delay; the project's check of
corner order (``make check-view-corners``) fails unless every delay arc of a
view is shorter at each faster corner. Port timing in the views
counts from the clock port. Figures that rest on the SRAM's typical-only
timing view are estimates.

Each hand-off is read back once it is written: the LEF's pins against the
GDS's pin shapes and labels, the netlist's ports against the LEF, each
Liberty view's port timing against the budgets of the functional
constraints, and the pin-order files against the LEF's south edge. *Runs*,
section Hand-off, gives the result.

Outline and pins
----------------

The outline is 299.1 x 149.0 um (44,571 um2), the same in both revisions.
Every wide interface is on the south edge, in the order of the neighbors that
share the channel beside the macro, west to east: SerDes lanes 0 to 3, PCS
lanes 0 to 31 with ``pcs_valid[g]`` after lane ``4g+3``, then SerDes lanes 4
to 7, each bus in ascending bit order. The pins alternate between M5 and M7.
The clocks, the resets, the register port and the scan pins are on the north
edge.

``rx_pma_serdes_pins.csv`` is for the SerDes wrapper and
``rx_pma_pcs_pins.csv`` for the RS-FEC neighbor. Each row gives a pin's place
in the order, its name, its layer and the x of its centre in um from the
macro's west edge. ``rx_pma_pins.csv`` gives every edge of the top by window
and layer, in the form from which the flow places the pins, and the check
``make check-pin-order-rx_pma`` holds each layout to it.

Clocks
------

=============  ==============  =============================================
port           frequency       notes
=============  ==============  =============================================
``clk``        1.125 GHz       core clock, 0.888 ns; the SerDes words arrive
               or 1.0625 GHz   already in it
``reg_clk``    100 MHz         register port, asynchronous to ``clk``
=============  ==============  =============================================

The block ships in two speed grades from one layout: 1.125 GHz (0.888 ns)
for SerDes lanes up to 112.5 Gb/s, and 1.0625 GHz (0.941 ns) for
106.25 Gb/s lanes. The layout is signed off at 0.888 ns, and its timing views
are written at that period. It meets 0.941 ns as it stands, because setup
slack only grows with the period, hold does not depend on it, and every port
budget below is a time, not a share of the period. In 1x800G the port then
carries 900.9 Gb/s or 850.2 Gb/s; the testbench's workload run measures
both (``make bench-grades``).

Both clocks run during reset, because the registers reset synchronously.
Only the reset synchronizers take their reset asynchronously, and the register
side's mark of an answered request has no reset (*Receive PMA lane demux and
breakout gearbox*, Resets). The insertion delay from each clock port
to the registers, as the Liberty views give it at the sharpest clock edge, is
in ps:

=========  ========  ==============  ==============  ==============
revision   clock     SS              TT              FF
=========  ========  ==============  ==============  ==============
base       clk       232 to 312      171 to 230      136 to 183
base       reg_clk   72 to 82        51 to 60        40 to 48
ECO        clk       233 to 312      171 to 230      136 to 183
ECO        reg_clk   72 to 82        52 to 62        40 to 51
=========  ========  ==============  ==============  ==============

Each cell gives the least and the most insertion (release 1.3: ``clk`` 281
to 367 ps at SS and 169 to 242 ps at FF). The most insertion of ``clk`` is at
the crossbar's registers, which are clocked about 20 ps after the slices' at
SS so that the crossbar's outputs hold into ``edge_out``, and the least at
the slices' SRAMs, whose clocks lead the slices' registers by about 30 ps.
The sign-off measured these mean arrivals at the port registers, in ps:

=========  ========  ======  ======  ======
revision   clock     SS      TT      FF
=========  ========  ======  ======  ======
base       clk       283.7   214.5   176.4
base       reg_clk   88.3    64.3    51.3
ECO        clk       285.2   215.7   177.4
ECO        reg_clk   88.4    64.4    51.4
=========  ========  ======  ======  ======

That mean is the reference of every port budget below. Release 1.4 builds
the top's tree for its partitions, none of which is padded: the root stands
beside the ``clk`` port, the slices' clock pins are reached at 102 to
112 ps at SS, and the crossbar's pin through a chain of seven buffers
from the root. The top's port registers come about 100 ps earlier than in
release 1.3, at 283.7 ps at SS. The ECO's new flip-flops hang on existing
leaves of the tree near the clock of the registers that they serve, and no
clock buffer is added or moved. Across the hierarchy, timed flat, the skew is
75.2 ps in the base and 75.3 ps in the ECO revision, and between the read
loop's endpoints in different slices 25.4 and 25.5 ps. The chip's tree must balance each clock
port against the registers that it faces across the edge.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each
is asserted asynchronously at its pin and released through a two-stage
synchronizer in its own domain. Hold each low for at least 40 ns. Either may
be released alone. While either domain is in reset the register port accepts
no access, and ``reg_ack`` stays low. After ``rst_n`` every ``pcs_valid`` is
0 until its group has locked and started again. In the ECO revision the STALL
flags are cleared by ``rst_n`` and not by ``reg_rst_n``.

Register port
-------------

The register port runs on ``reg_clk`` with a four-phase handshake. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
block raises ``reg_ack``, with ``reg_rdata`` valid while it is high, you drop
``reg_req``, and the block drops ``reg_ack``. An access takes about ten
register cycles, because it rides on a whole handshake into the core domain.
A request that you still hold after its acknowledge when a reset ends is not
carried out again: ``reg_ack`` stays low until you drop it.
*Receive PMA interface*, section Register port, gives the registers and what
happens when requests meet.

Inside the block, the request and the acknowledge cross between ``reg_clk``
and ``clk`` through two-stage synchronizers. The configuration words, and the
status snapshot that a read returns, are held stable by the handshake while
the other domain takes them. The chip needs no relation between the two
clocks.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers, and are the
share of the cycle that the chip may use outside the macro:

====================  ============  ===========  ==============================
ports                 clock         direction    outside the macro, max / min
====================  ============  ===========  ==============================
``serdes_*``          ``clk``       in           380 ps / 0
``pcs_*``             ``clk``       out          420 ps / 0
``reg_*``             ``reg_clk``   in and out   5 ns / 0
``scan_in``,          ``clk``,      in and out   444 ps / 0 in func,
``scan_out``          ``reg_clk``                2 ns / 0 in shift
``rst_n``             async         in           one core period, no hold
``reg_rst_n``         async         in           one register period, no hold
``scan_en``,          static        in           held at 0 in func, 1 in shift
``scan_mode``
====================  ============  ===========  ==============================

The scan ports' budget in func is half the core period of the faster grade,
444 ps (470 ps at 0.941 ns in release 1.2); a chip at the slower grade keeps
the same 444 ps. The other budgets are the same for both grades.

The read-back of the hand-off found every port of both builds within these
budgets at every corner, without the allowance of half the insertion spread.
In release 1.5's release run the least margin is the hold of ``reg_req`` at
FF, +10.2 ps in the base (+11.5 ps in the ECO revision), and the least on a
SerDes input is +11.4 ps in the base and +11.2 ps in the ECO revision, at
``serdes_data[755]`` (release 1.3: +2.2 ps at ``serdes_valid[6]``). The
read-back leaves out the input drivers that the constraints assume and counts
the port's arrival from the midpoint of the view's insertion delay. Its
margin on a SerDes input is therefore that input's hold without a driver,
which the layout holds at 7 ps or more (7.1 ps in release 1.5), plus the
midpoint's distance from the register nearest the mean clock arrival.

Scan
----

The macro has 87 scan chains: 0 to 63 in the slices (16 each, ``u_pair_0``
first), 64 to 75 in the crossbar, 76 to 85 in the top's core domain and 86 in
the register domain. Every flip-flop but the reset and crossing synchronizers
is a scan flip-flop with an inverted output, so a chain inverts once per
flip-flop. Chains hold at most 256 flip-flops.

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and run both clocks at
10 ns from the tester. ``scan_mode`` holds both reset synchronizers inactive.
Chains 76 to 85 shift on ``clk`` and chain 86 on ``reg_clk``. For capture,
drop ``scan_en`` and keep ``scan_mode`` at 1.

=========  ===================  =============================================
revision   longest chain        top's chains
=========  ===================  =============================================
base       212                  76 to 85: 212 each, 86: 56
ECO        232                  76 to 80 and 82 to 85: 212 each,
                                81: 232, 86: 57
=========  ===================  =============================================

The slices' chains hold up to 171 flip-flops and the crossbar's up to 180, in
both revisions.

The ECO's new flip-flops join the top's chains next to flip-flops of the same
module and clock. ``make check-scan-rx_pma`` and
``make check-scan-rx_pma_eco`` shift a pattern through every chain of each
revision's netlist.

Power
-----

The macro has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9
straps, 1.6 um wide on a 21.6 um pitch, over an M8 mesh of the same pitch. The
chip's grid must land on the M9 straps at least every 43.2 um along each
strap, alternating ``VDD`` and ``VSS`` as the straps do. Do not feed only the
strap ends: the static drop inside the macro is budgeted at 2.2% in the top
and 0.8% in each partition from feed points at that pitch. M8 and M9 carry no
signals.

=========  ===========  ==========  ==========  ========================
revision   top          slice       crossbar    slice and top
=========  ===========  ==========  ==========  ========================
base       1.95%        0.31%       0.20%       2.26%
ECO        1.95%        0.31%       0.20%       2.26%
=========  ===========  ==========  ==========  ========================

The drops are static, at the workload's power, with each SRAM counted at
2 mW. Each is the worse rail of its level's sign-off ``ir`` check, and the
last column is the sum that ``make check-ir-sum`` and
``make check-ir-sum-eco`` hold to 3%. The ECO revision keeps the partitions
of the base, so only its top has a drop of its own.

At the sign-off's workload (1x800G traffic at 1.125 GHz, TT) the base
revision draws 190.8 mW and the ECO revision 190.9 mW (release 1.3:
191.8 mW in both). Each slice takes 41.9 mW, of which 32.9 mW in its four
SRAMs, the crossbar 13.7 mW and the top's own cells 9.5 mW, of which
2.0 mW in its clock tree. Release 1.2 drew
182.5 mW at 1.0625 GHz; the 5% more follows the frequency. At the slower
grade the block draws about what release 1.2 drew (*Release notes*).

ECO revision
------------

The ECO revision changes only ``read_control`` and the register port. Each
start sequencer's group follows the breakout mode, so a FIFO that runs dry
stalls only its own port group and the other groups keep reading. In 1x800G
the ECO revision gives the same outputs as the base revision in every cycle.
It adds the register STALL at address ``0x06``, read-to-clear, with one
sticky flag per port group, set when the group runs and a read is withheld.
The base revision reads 0 there. *Receive PMA lane demux and breakout
gearbox*, section Revisions, gives the exact rules.

The change is made on the base's routed layout by ``make eco``. On release
1.5's base it added 267 cells, 21 of them flip-flops and eight REVISION tie
cells, removed the 72 base cells that the change no longer uses, resized 49
base cells in place and moved 7 in its legalization, and changed the pins
of 501 nets. No pin, macro, partition, spare cell or clock buffer moved.

=============================  ==============  ==============
figure                         base            ECO
=============================  ==============  ==============
setup, SS                      +121.5 ps       +120.3 ps
hold, FF                       +10.2 ps        +3.2 ps
read loop, SS, flat            +274.3 ps       +153.3 ps
crosstalk bound, setup / hold  +20.5 / +2.3    +20.5 / +2.2
power, workload                190.96 mW       191.02 mW
=============================  ==============  ==============

The ECO revision signs off with the same limits as the base. Its group logic
adds gate levels between ``lane_ready`` and ``read_enable``, so the read
loop keeps less of its cycle. Its least hold is a scan hop between two of
its new flip-flops, which hang on leaves 33 ps apart (*Runs*, mended base).

Open items
----------

These notes give release 1.5 (*Release notes*), whose release run signed
off all four configurations at the release bars with nothing pending. It
replaces release 1.3.1 (commit e82b842), which carries the two functional
faults that release 1.5 mends. The two differ in the function of those
faults, the clock insertion delays, mean arrivals and read-back margins
above, and in nothing that the chip's pins, budgets or floorplan see. What
the runs did not check, or left within their bars, is:

================================  ==========================================
item                              figure
================================  ==========================================
crosstalk                         the project's own bound (coupling counted
                                  twice for setup, not at all for hold),
                                  not a sign-off check; both builds pass
                                  it, with setup +20.5 ps and hold +2.3 ps
                                  in the base, +2.2 ps in the ECO revision
SRAM timing and power             typical-only view, so the paths through
                                  the SRAMs, the power and the drop are
                                  estimates
DRC                               run on a sample of windows of each level
LVS                               the kit has no LVS deck, so the metal was
                                  traced to the cells' pins and no device
                                  was extracted
================================  ==========================================
