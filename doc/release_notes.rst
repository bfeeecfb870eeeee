Release notes
=============

Release 1.5
-----------

Release 1.5 mends two functional faults of the base RTL, which every earlier
release and both revisions carry, and lays the design out again with them.
It is the released base, in place of release 1.3.1. The function is that of
the documents as they stand: the outline, pins and pin order, partitions,
macros, spare-cell rule, layer plan, clock trees of release 1.4, port budgets
and locked limits are kept, and the layout is signed off at 0.888 ns and
meets 0.941 ns as it stands. The base and the ECO revision are made again.
Metal step A1 was made on release 1.3.1's masks and is not made on the new
base (*Builds and REVISION* in the specification).

What changed and why
~~~~~~~~~~~~~~~~~~~~

- A mode change restarts every group one cycle after the core's copy of the
  mode changes, so one more row is read under the old mode. That row used to
  meet the new mode's selects in the crossbar and leave with ``pcs_valid``
  high, with the lanes that two physical lanes select under the new mode
  ORed and the lanes that none selects at 0. The lane map now takes the mode
  one cycle later than the lane numbers, so every word marked valid carries
  the lanes of the mode under which it was read. The same held for the
  register reset's push of the default mode, and in the ECO revision.
- A reset while the host still held an answered request put the register
  side's access back to idle, so the request was served again once both
  domains left reset, and its acknowledge answered the host's next request,
  whose write was lost; a repeated read of ERROR, MAP or STALL cleared flags
  that no answer returned. The register side now marks an answered request
  until ``reg_req`` falls, in a flag that neither reset clears, gives up an
  access whose request falls before its acknowledge, and raises ``reg_ack``
  only while ``reg_req`` is high (*Receive PMA interface*, When requests
  meet).
- The crossbar and the top are placed again. The top's tree stage repairs the
  read loop's fan-in alone to 250 ps of setup in the top's own timing, since
  the first layout with the mends left the loop +35.1 ps in the crosstalk
  bound with its long wires unbuffered. The top's tree builder runs at a skew
  limit of 40 ps, which on the new placement builds the registers 31 ps
  earlier than 30 ps did.
- The loop room asked before the ECO is 149 ps, the ECO's measured cost on
  these layouts, and the specification's loop table comes from them.
- A register port bench of the project's own tests the port alone, and fails
  on the register file before the mend (``make test-bench-register-port``).
- The locked bench's register host, copied in after the release run, fails
  when ``reg_ack`` rises while ``reg_req`` is low and when it rises again for
  a request that the host still holds after its answer. With it, release
  1.5's RTL passes the sign-off's ``lock``, ``design``, ``bench``, ``gatesim``
  and ``faults`` checks in the base and the ECO revision (*Runs*, release
  run).

Figures
~~~~~~~

The figures come from the record run on release 1.5's layouts (settings of
commit ca4dda7), which its release run repeats, and the project's checks on
them. Release 1.3's are those of its release run; release 1.4's candidate
stands beside them. A figure that got worse against release 1.3 is named with
its cause under *Known limitations*.

======================================  ===========  ===========  ===========
figure                                  release 1.3  release 1.4  release 1.5
                                                     candidate
======================================  ===========  ===========  ===========
top's registers, midway mean at SS      370.3 ps     277.2 ps     278.7 ps
crossbar view's insertion at SS         155.2 to     113.7 to     125.8 to
                                        174.7 ps     133.3 ps     140.9 ps
clock skew across levels, flat          82.4 ps      57.7 ps      75.2 ps
loop endpoint skew, flat                46.5 ps      24.8 ps      25.4 ps
setup at SS, slice                      +45.2 ps     +49.1 ps     +49.1 ps
hold at FF, slice                       +9.9 ps      +11.2 ps     +11.2 ps
setup at SS, crossbar                   +31.4 ps     +23.0 ps     +26.4 ps
hold at FF, crossbar                    +10.8 ps     +9.2 ps      +9.5 ps
setup at SS, top                        +94.8 ps     +136.9 ps    +121.5 ps
hold at FF, top                         +7.5 ps      +9.9 ps      +10.2 ps
setup at SS, ECO                        +119.1 ps    +118.8 ps    +120.3 ps
hold at FF, ECO                         +8.5 ps      +8.6 ps      +3.2 ps
ECO cells added, moved                  276, 10      256, 14      267, 7
ECO base cells removed, resized         82, 37       80, 48       72, 49
flat setup, base / ECO                  +42.1 /      +74.7 /      +74.7 /
                                        +42.1 ps     +74.7 ps     +74.7 ps
flat hold, base / ECO                   +9.9 /       +9.5 /       +10.0 /
                                        +8.7 ps      +9.5 ps      +3.8 ps
read loop, flat, base / ECO             +194.9 /     +194.9 /     +274.3 /
                                        +106.4 ps    +117.3 ps    +153.3 ps
crosstalk bound, setup, base / ECO      +5.2 / +3.2  +20.5 /      +20.5 /
                                                     +12.8        +20.5
crosstalk bound, hold, base / ECO       +6.1 / +6.1  +6.1 / +6.4  +2.3 / +2.2
crosstalk bound, loop, base / ECO       +69.0 /      +96.3 /      +194.4 /
                                        +3.2         +26.0        +63.2
loop room asked before the ECO          66 ps        71 ps        149 ps
IR drop, slice plus top                 2.27%        2.26%        2.26%
SLVT share, all placed cells            4.1%         5.2%         5.3%
clock group, slice                      1,868.8 uW   1,870.8 uW   1,870.8 uW
clock group, crossbar                   1,892.7 uW   1,846.7 uW   1,872.7 uW
clock group, top                        2,046.2 uW   1,964.5 uW   2,057.1 uW
clock group, whole block                11,414.3 uW  11,294.5 uW  11,413.2 uW
power, workload                         191.8 mW     190.8 mW     190.96 mW
======================================  ===========  ===========  ===========

Known limitations
~~~~~~~~~~~~~~~~~

- The slice's clock group draws 2.0 uW more than release 1.3's, as in
  release 1.4's candidate, and the top's 10.9 uW more, where release 1.4's
  plan asks for no rise in any level. The top's tree on the new placement
  has 160 clock cells against 149 in release 1.3 and 140 in release 1.4's
  candidate. The whole block's clock group is 1.1 uW under release 1.3's.
- The ECO's hold at FF is +3.2 ps against +8.5 ps, and its flat hold +3.8 ps:
  a scan hop from ``stall_flags[6]`` to ``stall_flags[7]``, two of its new
  flip-flops, which sit on leaves 33 ps apart, since each joins the leaf
  nearest the clock of the registers that it serves.
- The crosstalk bound's hold is +2.3 ps in the base and +2.2 ps in the ECO
  revision against +6.1 ps, on the scan inputs that feed the crossbar's
  chains straight from the ports: at 0 ps from the top's mean arrival they
  meet the crossbar's registers, which sit 20 ps after the slices' latest.
  With the top's tree at 30 ps the bound kept +6.3 ps, but the top's
  registers sat at 303.3 ps midway, over the 300 ps target, and its clock
  group at 2,100.7 uW (*Runs*, the top's clock tree, release 1.5).
- The crossbar's setup at SS is +26.4 ps against +31.4 ps, on its
  ``map_error`` output against the budget of 730 ps, and its hold at FF
  +9.5 ps against +10.8 ps, on a scan hop, as in release 1.4's candidate.
- SLVT is 5.3% of the placed cells against 4.1%: the slice's repair after
  its tree takes 1,190 cells in SLVT.
- The top's tree moves with its synthesis and placement, so any change to the
  RTL or to a partition's views must have the top's tree, the read loop and
  the hold into the crossbar judged again.
- Release 1.5's base reads ``0x00`` at REVISION, as release 1.3.1's does.
- Those of release 1.4's candidate that stay: the ECO near its bound (274 of
  300), the survivors of the mutant draw, the bench's probe bursts beyond the
  cadence, and the SRAM's typical-only view.

Release 1.4 (candidate)
-----------------------

Release 1.4 builds the clock trees for the hierarchy. It signs off at every
level, and it meets every target of its plan but one: the slice's clock
group draws 2.0 uW more than release 1.3's, where the plan asks for no rise
in any level. It was not released, and release 1.5 carries its clock trees
with the mends of two functional faults. The RTL, function,
outline, pins and pin order, partitions, macros, spare-cell rule, layer plan
and REVISION readings (A0 ``0x00``, A1 ``0x01``, B0 ``0x10``) are release
1.3's, and the layout is signed off at 0.888 ns as before and meets 0.941 ns
as it stands. The base, the ECO revision and A1 are all made again.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- No partition is padded to a latency aim. Release 1.3 put a buffer in
  front of each partition's root to reach 225 ps against a port driver that
  the chip does not have, and the top's tree then balanced every register of
  its own against that. The slice's views now give 148.4 to 189.1 ps at SS
  (release 1.3: 172.9 to 231.2 ps) and the crossbar's 113.7 to 133.3 ps
  (155.2 to 174.7 ps).
- The top's tree is built by design: its root beside the ``clk`` port, the
  top's registers balanced against the slices' pins, the slices' pins at one
  arrival, and the crossbar's pin fed from the root by a chain of seven
  buffers in the north channel, whose arrival follows from the slices' pin
  arrival and the two views' insertion with the 20 ps lag on top. The top's
  registers sit at a midway mean of 277.2 ps at SS in flat timing (370.3 ps),
  behind 8 or 9 buffers (10 or 11), and the tree has 140 cells (149).
- The SerDes inputs are held by at least 7 ps at FF counted without the
  input drivers that the constraints assume, as the views count them.
- The partitions' port budgets are derived again from flat timing on the new
  base and its ECO revision, and the final layouts are checked to spend less
  than them (``make check-budgets``, ``check-budgets-eco``). The partitions
  hold their scan inputs from the mean clock arrival, since the top feeds
  them straight from its ports.
- The ECO's new flip-flops join the leaf nearest the clock of the registers
  that they serve, within 30 um of the nearest leaf.
- The read loop's table holds 71 ps for the ECO's group conditions, their
  cost on the new layouts, and ``make check-loop-room`` asks for it.
- The clock power of every level is traced by class (``make
  power-trace-levels``), and the top's routed clock tree has a picture
  (``make clock-tree-picture``).

Figures
~~~~~~~

The candidate stands at commit 404208c, where a whole sign-off from a fresh
clone at the release bars gave SIGNOFF PASS for all five configurations, the
slice, the crossbar, the top, the ECO revision and A1, with nothing pending,
and the own checks and the hand-off read-back passed. Release 1.3's figures
are those of its release run and the project's checks on the same layouts. A
figure that got worse is named with its cause under *Known limitations*.

======================================  =================  =================
figure                                  release 1.3        release 1.4
======================================  =================  =================
top's registers, midway mean at SS      370.3 ps           277.2 ps
slice view's insertion at SS            172.9 to 231.2 ps  148.4 to 189.1 ps
crossbar view's insertion at SS         155.2 to 174.7 ps  113.7 to 133.3 ps
top's clock tree cells, routed          149                140
clock skew across levels, flat          82.4 ps            57.7 ps
loop endpoint skew, flat                46.5 ps            24.8 ps
hand-off read-back, least margin        +2.2 ps            +15.3 ps
SerDes inputs' hold without drivers     +2.9 ps            +7.8 ps
top's placed cells                      9,062              9,069
slice placed cells                      15,596             15,611
crossbar placed cells                   24,439             24,486
setup at SS, slice                      +45.2 ps           +49.1 ps
hold at FF, slice                       +9.9 ps            +11.2 ps
setup at SS, crossbar                   +31.4 ps           +23.0 ps
hold at FF, crossbar                    +10.8 ps           +9.2 ps
setup at SS, top                        +94.8 ps           +136.9 ps
hold at FF, top                         +7.5 ps            +9.9 ps
setup at SS, ECO                        +119.1 ps          +118.8 ps
hold at FF, ECO                         +8.5 ps            +8.6 ps
ECO cells added, moved                  276, 10            256, 14
ECO base cells removed, resized         82, 37             80, 48
flat setup / hold                       +42.1 / +9.9 ps    +74.7 / +9.5 ps
read loop, flat, base / ECO             +194.9 / +106.4    +194.9 / +117.3
crosstalk bound, setup, base / ECO      +5.2 / +3.2        +20.5 / +12.8
crosstalk bound, hold, base / ECO       +6.1 / +6.1        +6.1 / +6.4
crosstalk bound, loop, base / ECO       +69.0 / +3.2       +96.3 / +26.0
loop room asked before the ECO          66 ps              71 ps
IR drop, slice plus top                 2.27%              2.26%
SLVT share, all placed cells            4.1%               5.2%
clock group, slice / crossbar / top     1,868.8 / 1,892.7  1,870.8 / 1,846.7
                                        / 2,046.2 uW       / 1,964.5 uW
clock group, whole block                11,414.3 uW        11,294.5 uW
power, workload                         191.8 mW           190.8 mW
======================================  =================  =================

Known limitations
~~~~~~~~~~~~~~~~~

- The slice's clock group draws 2.0 uW (0.1%) more than release 1.3's,
  where the plan asks for no rise in any level. The pad and 17.0 uW of the
  SRAM branches are gone, but the tree builder's tree on the new placement
  has a second buffer at its first level (12.1 uW) and its leaves draw
  14.4 uW more. SRAM branches of BUFx2 brought the slice 30 uW under release
  1.3's, but the top built on those views lost the read loop's room for the
  ECO, and that layout was dropped. The block's clock group falls by
  119.8 uW.
- The crossbar's setup at SS is +23.0 ps against +31.4 ps: its worst path is
  the ``map_error`` output, a register, an inverter and the port buffer,
  held to the re-derived budget of 730 ps (725 ps), and its registers are
  clocked 5.4 ps after the crossbar's mean. The budget follows the
  derivation that the plan asks for.
- The crossbar's hold at FF is +9.2 ps against +10.8 ps, on a scan hop
  between two leaves 16 ps apart, and flat hold is +9.5 ps against +9.9 ps
  on the same hop. A routed hold margin of 11 ps in the partitions would
  cover it but added 562 delay cells and moved the top's tree 28 ps later.
- The ECO's setup at SS is +118.8 ps against +119.1 ps, now on a path from
  its new ``group_bits[1]`` register into ``u_pair_0``'s ``read_enable``.
- SLVT is 5.2% of the placed cells against 4.1%: the slice's repair after
  its tree takes 1,190 cells in SLVT (916), most of them AO32x1 and delay
  cells.
- The tree builder's result moves with the top's placement, which moves
  with the partitions' views, so a change to a partition must have the top's
  tree judged again (*Runs*, the top's clock tree).
- Those of release 1.3.1 that stay: the ECO near its bound (270 of 300),
  the survivors of the mutant draw, the bench's probe bursts beyond the
  cadence, and the SRAM's typical-only view.


Release 1.3.1
-------------

Release 1.3.1 is a verification release. Its layouts, views and hand-off
files are release 1.3's, bit for bit: the RTL, constraints, flow and
settings did not change, and only the testbench, the project's checks and the
records did. It signs off the top at 0.888 ns, where release 1.3's locked
bench missed one planted fault.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Every core reset of the bench is probed. A burst of words across the
  release overflows the gearboxes of a chosen set of lanes exactly, so a core
  that takes its first word one edge early or late shows in ``ERROR``
  whatever the phase of the word cadence. Release 1.3's bench caught the
  early release at 0.941 ns and missed it at 0.888 ns, where the extra word
  moved no marker of the lane that sets the first read (*Runs*, core reset
  release at both speed grades).
- Every reset edge comes a quarter period after a rising core edge, and every
  wait in core cycles follows the run's period.
- The fault runner runs all twelve planted faults at both grades (``make
  bench-faults``), and ``make bench-release-sweep`` moves the release over a
  whole cadence of 32 cycles at both grades.
- New stimulus answers three survivors of release 1.3's mutant draw: an
  offset wrap at every marker position on every lane, a slip just before a
  marker, and a group started on the marker of one lane alone (``tb``
  notes, section Mutants). Their hand-made cases run from ``make
  bench-survivors``.
- The read loop's table in the specification holds back the 65.8 ps that
  release 1.3 measured for the ECO's group conditions, and ``make
  check-loop-room`` asks for 66 ps, where release 1.3 asked for 46.
- The top's deeper clock tree of release 1.3 is traced to its cause (*Runs*,
  the top's clock tree in releases 1.2 and 1.3). Nothing was changed there.

Figures
~~~~~~~

Release 1.3.1 stands at commit e82b842, where a whole sign-off from a fresh
clone at the release bars gave SIGNOFF PASS for all five configurations, the
slice, the crossbar, the top, the ECO revision and A1, with nothing pending.
The final DEFs equal release 1.3's, so every layout figure of release 1.3
holds for release 1.3.1. What the bench changed:

====================================  =================  =================
figure                                release 1.3        release 1.3.1
====================================  =================  =================
top's sign-off                        OPEN, one fault    PASS
planted faults caught, 0.888 ns       11 of 12           12 of 12
planted faults caught, both grades    not run            24 of 24 runs
mutants, top all / control            29 / 18 of 30/20   30 / 19 of 30/20
mutants, ECO all / control            29 / 18 of 30/20   30 / 19 of 30/20
mutants, slice all / control          28 / 17 of 30/20   28 / 20 of 30/20
workload cycles (``bench_cycles``)    5,907              6,042
throughput, 1x800G                    900.9 Gb/s         900.9 Gb/s
loop room asked before the ECO        46 ps              66 ps
====================================  =================  =================

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.3 stay, but for the missed fault: the thin crosstalk
bound (+5.2 ps base, +3.2 ps ECO, 3 ps over the loop's new room), the top's
hold 0.1 ps under release 1.2's, the hand-off read-back's +2.2 ps, the
deeper top clock tree now traced but not changed, and the ECO's 286 of 300
cells. One mutant survives in the top's control draw and two in the slice's
draw over all modules, each with a reason that is argued and not proven.

Release 1.3
-----------

Release 1.3 adds a faster speed grade: the core at 1.125 GHz (0.888 ns), for
SerDes lanes up to 112.5 Gb/s, and 900.9 Gb/s through the port in 1x800G.
One base serves both grades; the layout signed off at 0.888 ns meets the
1.0625 GHz grade (0.941 ns) as it stands. Release 1.3's base replaces
release 1.2's as the base that goes to masks, and the ECO revision (B0) and
metal step A1 are made again on it, with the same REVISION readings (A0
``0x00``, A1 ``0x01``, B0 ``0x10``). The outline, pins, pin order,
partitions, macros, function and port budgets in ns of release 1.2 stay.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The core clock of every level is 0.888 ns, with the bounds that count one
  core period and the scan ports' func budget (444 ps) following it. The
  project's scripts take the period from the design file, and ``make
  bench-grades`` runs the workload at both grades (*Runs*, faster speed
  grade).
- The partitions' port budgets are derived again from flat timing at
  0.888 ns, half of each flat slack to either side (*Receive PMA lane demux
  and breakout gearbox*, section Floorplan).
- The crossbar's output registers stand in their bit rows, so that the long
  north-south wire is the path to the top's ``edge_out`` registers and no
  longer the selection's.
- The lock unit takes the matching position, its lane number and its wrap
  as an OR over the positions, without the priority chain that limited the
  slice; it is proven equal to release 1.2's (``make equiv-restructure``).
- The slice's clock root stands beside its clock pin, found by query, and
  the top's tree brings the four slices' clock pins to one arrival.
- The top keeps 10 ps of hold with coupling left out; the ECO stage sizes
  its own cells against coupling counted twice.
- The outline is held at release 1.2's, so that every pin stays where it
  was; the slice starts at 52.1% and the crossbar at 49.8%.
- A check shows, before the ECO stage, that the base's read loop keeps at
  least 46 ps with coupling counted twice (``make check-loop-room``).

Figures
~~~~~~~

Release 1.3 stands at commit 2423ef6, where a whole sign-off from a fresh
clone gave SIGNOFF PASS for the slice, the crossbar, the ECO revision and A1,
and SIGNOFF OPEN for the top, whose only open item is one planted bench
fault that the locked bench misses at 0.888 ns (*Known limitations*).
Release 1.2's figures are those of its release run, at 0.941 ns.

====================================  =================  =================
figure                                release 1.2        release 1.3
====================================  =================  =================
core period signed off                0.941 ns           0.888 ns
throughput, 1x800G                    850.16 Gb/s        900.9 Gb/s
top's own placed cells                8,960              9,062
slice placed cells                    16,409             15,596
crossbar placed cells                 24,596             24,439
spare cells, slice / crossbar / top   182 / 287 / 100    175 / 287 / 100
setup at SS, slice                    +12.2 ps           +45.2 ps
hold at FF, slice                     +7.4 ps            +9.9 ps
setup at SS, crossbar                 +37.3 ps           +31.4 ps
hold at FF, crossbar                  +9.3 ps            +10.8 ps
setup at SS, top                      +135.8 ps          +94.8 ps
hold at FF, top                       +7.6 ps            +7.5 ps
setup at SS, ECO                      +92.9 ps           +119.1 ps
hold at FF, ECO                       +7.5 ps            +8.5 ps
ECO cells added, removed              254, 55            276, 82
ECO base cells moved, resized         0, 1               10, 37
A1 cells changed, nets                0, 24              0, 24
flat setup / hold                     +22.2 / +9.3 ps    +42.1 / +9.9 ps
clock skew across levels, flat        79.2 ps            82.4 ps
loop endpoint skew, flat              42.3 ps            46.5 ps
read loop, flat, base / ECO           +211.0 / +186.8    +194.9 / +106.4
crosstalk bound, setup, base / ECO    +18.9 / +14.7      +5.2 / +3.2
crosstalk bound, hold, base / ECO     +3.3 / +2.5        +6.1 / +6.1
crosstalk bound, loop, base / ECO     +84.5 / +39.0      +69.0 / +3.2
IR drop, top                          1.87%              1.96%
power, workload                       182.5 mW           191.8 mW
====================================  =================  =================

Known limitations
~~~~~~~~~~~~~~~~~

- The locked bench misses the planted fault ``reset_first_stage`` at
  0.888 ns, and the sign-off's draw has the same mutant survive; it stands
  in ``signoff/pending``, and the top's sign-off is SIGNOFF OPEN.
- The crosstalk bound passes with +5.2 ps in the base and +3.2 ps in the ECO
  revision; the ECO's group conditions cost the read loop 65.8 ps with
  coupling counted twice, more than the 45 ps held back.
- The top's hold at FF is 0.1 ps under release 1.2's, on a different path.
- The ECO revision adds or moves 286 cells of the 300 allowed.

Releases 1.0, 1.1 and 1.2 build from their own commits, b35eca2, 208a294 and
08f7dec.

Release 1.2
-----------

Release 1.2's base is the base that goes to masks. Every level carries spare
cells, and two builds are made from the base's routed top: the ECO revision
and metal step A1. A read-only register REVISION at ``0x07`` tells the three
builds apart (``0x00``, ``0x01``, ``0x10``). The outline, pins, pin order,
port budgets, partitions' pins and every other behaviour are those of
release 1.1.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Spare cells in every level: one group of INVx2, NAND2x1, NOR2x1, AOI22x1,
  OAI22x1 and BUFx2 on a tie-low cell for every 600 cells, placed after
  global placement by ``flow/spares.tcl``, and in the top four spare scan
  flip-flops on each clock, hung on the trees' leaves (*Runs*, spare cells).
- A1 ORs a read of ``0x07`` into bit 0 of the read data with ten spare gates
  of the top's north channel, wired by new M1, V1, M2, V2 and M3 masks only.
  No cell is added, removed, moved or resized (*Runs*, metal step A1).
- The ECO revision adds REVISION from eight tie wrappers, keeps every spare,
  swaps base cells on its late paths in place, and puts 16 repeaters behind
  held drivers of the paths that miss with coupling counted; it adds 254
  cells and moves none (*Runs*, ECO on the routed top; *Runs*, crosstalk
  bound).
- The route step repairs long nets that miss with their coupling counted
  twice, by driver, layer, spacing or a repeater; the router's noise cures
  stay off (*Runs*, crosstalk bound).
- The SRAMs' clocks lead the registers by 30 ps, with branches of two
  buffers and more, so that the slice keeps hold at the SRAMs with the
  spares' placement.
- The router's own commands and options stand in ``tools/``; the layouts of
  release 1.1 came out of that change unchanged (*Runs*, router settings).
- The bench's planted faults are ``[[fault]]`` entries of the top's, the ECO
  revision's and A1's sign-off settings, and the bench catches all twelve.
- The own checks of every build include the timing views' corner order: each
  delay arc must be shorter at FF than at TT and at TT than at SS, which a
  view written with several corners loaded would break (*Runs*, corner order
  of the timing views).

Figures
~~~~~~~

Release 1.2 stands at commit 08f7dec, where a whole sign-off from a fresh
clone gave SIGNOFF PASS for all five configurations, as it had at commit
6bb4830 with the same layouts; commit 08f7dec adds the check that each timing
view keeps its corner. Release 1.1's figures
come from its release run at commit 208a294, release 1.2's from the whole
sign-off runs of the layouts of commit c543123 and the release run (*Runs*,
release run).

====================================  =================  =================
figure                                release 1.1        release 1.2
====================================  =================  =================
top's own placed cells                8,828              8,960
slice placed cells                    16,173             16,409
crossbar placed cells                 24,527             24,596
spare cells, slice / crossbar / top   none               182 / 287 / 100
setup at SS, slice                    +26.0 ps           +12.2 ps
hold at FF, slice                     +9.4 ps            +7.4 ps
setup at SS, crossbar                 +32.1 ps           +37.3 ps
hold at FF, crossbar                  +8.7 ps            +9.3 ps
setup at SS, top                      +131.2 ps          +135.8 ps
hold at FF, top                       +10.6 ps           +7.6 ps
setup at SS, ECO                      +42.6 ps           +92.9 ps
hold at FF, ECO                       +9.8 ps            +7.5 ps
ECO cells added, removed              237, 82            254, 55
A1 cells changed, nets                -                  0, 24
clock skew across levels, flat        72.8 ps            79.2 ps
loop endpoint skew, flat              28.9 ps            42.3 ps
read loop, flat, base / ECO           +170.2 / +104.7    +211.0 / +186.8
crosstalk bound, setup, base / ECO    not checked        +18.9 / +14.7
power, workload                       182.5 mW           182.5 mW
top's own power                       8.93 mW            9.30 mW
top's own clock power                 1.94 mW            2.24 mW
====================================  =================  =================

The slice's margins and the top's hold are traded for the spares' placement;
*Runs*, spare cells, names each cause: the top's SerDes input paths end at
capture registers whose clocks come 3.5 ps later against the mean clock
arrival of the rebuilt tree. The top's clock power rose by
0.30 mW with a larger tree that the partitions' heavier clock pins ask for;
the spare flip-flops draw 5.8 uW of it.

Known limitations
~~~~~~~~~~~~~~~~~

- The slice keeps +12.2 ps of setup and +7.4 ps of hold, less than in
  release 1.1, on paths into the SRAM, whose view is typical only.
- The crosstalk bound is the project's own check; the sign-off has none.
  All three builds pass it; the ECO revision's hold with coupling left out
  keeps +2.5 ps.

Releases 1.0 and 1.1 build from their own commits, b35eca2 and 208a294.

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
routing). The top's clock power rose by 0.03 mW because its clock tree was
built with ten more trunk buffers. Its sequential power rose by 0.11 mW
because the SerDes input registers now drive wires that release 1.0 had
buffered, which saves more than that in the combinational group (*Runs*, the
top's clock and register power).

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
skew limits in a breakout mode    across all eight SerDes    within each port group
                                  lanes
independent 100G or 200G links    never start (a FIFO        start and run
                                  overflow at every start)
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
