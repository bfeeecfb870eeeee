Faster speed grade
==================

Release 1.3 signs the block off at a core period of 0.888 ns (1.125 GHz),
for SerDes lanes up to 112.5 Gb/s. The locked limits changed only the
period of ``clk`` in func, and the goal on the workload's throughput (at
least 900.8 Gb/s). One base serves both grades: a layout that meets 0.888 ns
meets 0.941 ns too, since setup slack only grows with the period, hold does
not depend on it, and every port budget is a time in ps.

Every figure below was made on this machine at ``THREADS=7``, from a clean
build of the named commit unless the text says otherwise. Slack is in ps,
setup at SS and hold at FF. "Own" is a level's own timing in its route step;
"flat" is ``make check-flat-timing`` (every coupling counted once); "bound"
is the crosstalk bound, ``make check-crosstalk`` (coupling counted twice at
SS, not at all at FF).

Starting point
--------------

Release 1.2's layouts, timed at 0.888 ns: the flat netlists and parasitics
of its release run (commit 08f7dec) read with the top's constraints of commit
63b9e97 by ``scripts/flat_timing.tcl`` and ``scripts/crosstalk.tcl``:

==============================  ============
figure                          at 0.888 ns
==============================  ============
flat setup / hold               -30.8 / +9.3
flat read loop                  +158.0
flat skew / loop endpoint skew  79.2 / 42.3
bound setup                     -34.1
bound hold                      +3.3
bound read loop                 +31.5
==============================  ============

Flat setup failed inside each slice, in the lock unit, from
``g_search.search_match[22]`` to ``offset[4]`` (-30.8 ps): the hunting
comparators' register, a priority chain over 25 positions to the lowest
match (about fifteen levels), then the five-bit sum of the next offset. The
bound failed at 119 endpoints: 31 in the crossbar, from the select
registers ``u_lane_map.select_low`` through the selection to
``xbar_data[656]`` (-34.1 ps), the output hops that the plan names, and 22 in
each slice, on the same lock unit paths and on the comparators' path from
``u_demux.out_data`` to ``search_match`` (-28.9 ps). The read loop kept
+31.5 ps in the bound, under the +46 ps that the ECO's group conditions need.

Budgets
-------

The partitions' port budgets were derived again from flat timing at
0.888 ns, on the same release 1.2 files, by ``scripts/port_budgets.tcl``
(``make port-budgets``, ``make port-budgets-eco``): for each port group the
external delay that the flat layout spends beyond the port, counted from the
mean clock arrival at that partition's registers, plus half of the flat
slack through the group's pins; the larger of the base and the ECO revision,
rounded to 5 ps. The specification's budgets section gives the table. The
old budgets left the slice's ``read_enable`` 888 - 30 - 711 = 147 ps and the
crossbar's ``ram_rdata`` 88 ps inside the level; the new ones leave 263 and
268 ps. ``map_error`` and the slices' status flags keep budgets as tight as
before (725 and 705 ps), because the ECO revision's group logic in the top
spends them. No flat figure depends on these budgets.

A first build at 0.888 ns with release 1.2's budgets stopped in the slice's
detailed routing with 350 violations left, on an outline one site wider; its
figures were not kept, and the build with the new budgets showed the cause
(the SRAM column's place, first trial below).

Trials
------

Three builds of the layouts were made, each with the changes that the
previous one's paths pointed to.

First trial, commit 63b9e97
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The new budgets.
- The crossbar's output registers in their bit rows
  (``flow/output_rows.tcl``, ``ROW_REGISTERS`` in the crossbar's
  ``config.mk``). Each output register ``xbar_data[k]`` is fixed, for the
  timed global placement, in bit row ``k mod 25`` (the mean height of the
  ``ram_rdata`` pins of that bit), straight north of its pin, and released
  before detailed placement. The selection is then placed around it, the
  register-to-register path from ``lane_in`` through the selection stays in
  its row, and the long north-south wire becomes the path from the register
  to the top's ``edge_out``, which has the output budget and the repair of
  an output. ``reports/.../output_rows.txt`` gives each row's height.
- The lock unit's next offset formed for each position from the offset
  alone, beside the comparators, and selected by the lowest match, so that
  the sum no longer waited for the priority chain.
- The slice's west SRAM column kept at release 1.2's place against the M5
  straps (``SRAM_STRAP_PHASE``): the slice grew by one site in synthesis,
  and the first build with the column one site east left 218 routing
  violations at the west column's pins, under a strap's vias.

============================  ============  =============================
figure                        1.2 at 0.888  trial 1
============================  ============  =============================
slice own setup / hold        -             +20.0 / +10.4
crossbar own setup / hold     -             +16.2 / +10.4
crossbar own setup, factor 2  -             -66.8, +10.7 after its repair
top own setup / hold          -             +110.1 / +11.0
flat setup / hold             -30.8 / +9.3  +30.3 / +7.4
flat read loop                +158.0        +200.6
flat skew / loop skew         79.2 / 42.3   46.5 / 33.9
bound setup / hold            -34.1 / +3.3  +14.1 / -2.8
bound read loop               +31.5         +68.8
============================  ============  =============================

The crossbar no longer appears among the 64 worst paths of the bound; its
own timing with coupling counted twice misses only on the output paths to
``xbar_data``, now the long wires, by 66.8 ps before its repair with
coupling counted, which sized their drivers and spaced the nets (+10.7 ps
after). Its global route overflowed by 28 tracks over the capacity less the
quarter kept back (85 in release 1.2), all at the south edge under the
output pins. The bound's setup was then set by the slices' comparators
(+14.1 ps) and its hold by ``scan_in[5]`` into ``u_pair_0`` (-2.8 ps), where
the top's repair with coupling left out had stopped at +2.5 ps: the top reads
the slice through its view, whose arcs count every coupling once.

The trial failed on area: the per-position sums grew the slice's cells by
10% (2,415.2 against 2,196.5 um2 synthesized), the outline, which follows the
synthesized area at the starting utilization, grew to 306.0 x 152.6 um
(46,683 um2 against a bound of 44,600 um2), and every pin moved.

Second trial, commit 5cb68e1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.2's outline held: the partitions' cores keep their sites and
  rows (``KEPT_PARTITION_SITES``, ``KEPT_PARTITION_ROWS`` in the top's
  ``config.mk``), so that the top stays 299.1 x 149.0 um with every pin
  where it was. The slice starts at 52.1% and the crossbar at 49.8%, within
  the floorplan check's 1.5 points of 53% and 50%.
- The lock unit restructured again, at no cost in area (*RTL change*
  below): the matching position, its lane number and its wrap are an OR over
  the positions, with no priority chain. The slice synthesizes to
  2,126.3 um2, 3% less than release 1.2.
- The slice's clock root beside its clock pin (*Clock root of the slice*
  below).
- The top's repair with coupling left out pads hold to 6 ps.

==============================  ================  ====================
figure                          trial 1           trial 2
==============================  ================  ====================
slice own setup / hold          +20.0 / +10.4     +10.8 / +10.0
crossbar own setup / hold       +16.2 / +10.4     +11.5 / +10.9
top own setup / hold            +110.1 / +11.0    +126.1 / +11.1
flat setup / hold               +30.3 / +7.4      +42.1 / +10.0
flat read loop                  +200.6            +188.9
flat skew / loop skew           46.5 / 33.9       90.2 / 48.1
bound setup / hold              +14.1 / -2.8      +5.2 / -0.0
bound read loop                 +68.8             +79.7
ECO bound setup / hold / loop   -                 +5.2 / -0.2 / +19.4
==============================  ================  ====================

The slice's own setup is now set by its status outputs (``marker_seen``,
``pair_error``, ``lock``) against their 705 ps budget, which the ECO's group
logic needs. The bound's setup is set inside the slices' lock units,
``offset[3]`` to ``offset[2]`` (+5.2 ps), on short wires. Its hold missed by
0.0 ps from ``u_pair_3``'s lock flag into the register port's snapshot
(``snapshot_lock[24]``), captured 65 ps after its launch at FF, where the
top's own timing had read +6.4 ps. The crossbar's global route overflowed by
13 tracks.

Two figures moved the wrong way. The top's clock tree came out about 80 ps
deeper (its registers at 393.3 ps on average at SS in flat timing, against
280.8 ps in release 1.2), and the slices at 367.0 to 382.2 ps, so that the
skews grew to 90.2 and 48.1 ps, within their 100 and 50 ps. The slice's view
now gives a clock insertion of 172.9 ps at its sharpest edge, against
134.2 ps in release 1.2: with the root beside the pin, the slice's registers
came to 205.6 ps, under the partitions' common aim of 225 ps, and the flow
padded the root with a buffer. The two slices east of the crossbar were
reached 15 ps earlier than the western two.

Third trial
~~~~~~~~~~~

- The slices' clock pins brought to one arrival by the top's tree step
  (``SLICE_CLOCK_CELLS``, ``SLICE_CLOCK_TOLERANCE`` in the top's
  ``config.mk``): a slice reached more than 4 ps before the latest gets the
  chain that brings it nearest, here one BUFx2 at ``u_pair_2`` and
  ``u_pair_3`` (136.7 to 156.5 ps against 159.4 ps, estimated).
- The top's repair with coupling left out pads hold to 10 ps, for the view
  against flat differences of 5.3 and 6.4 ps seen in trials 1 and 2. The
  ECO keeps 0 ps there: the base's drivers are held in the ECO, and a margin
  sent its hold repair to a held base cell.
- The repair with coupling counted no longer puts a buffer behind a held
  delay cell, which ``insert_buffer`` refuses (RSZ-3003): the ECO's repair
  met one on the third trial's base and stopped.

The base layouts of commit 5f9e634 were built from a fresh clone; the ECO
stage then ran at commit 0513c49, which adds its sizing with coupling
counted (*ECO revision* below).

==============================  ====================  ====================
figure                          trial 2               trial 3
==============================  ====================  ====================
slice own setup / hold          +10.8 / +10.0         +10.8 / +10.0
crossbar own setup / hold       +11.5 / +10.9         +11.5 / +10.9
top own setup / hold            +126.1 / +11.1        +104.9 / +11.1
top own, factor 2 / factor 0    +43.9 / +6.4          +28.6 / +10.2
flat setup / hold               +42.1 / +10.0         +42.1 / +9.9
flat read loop                  +188.9                +194.9
flat skew / loop skew           90.2 / 48.1           82.4 / 46.5
bound setup / hold              +5.2 / -0.0           +5.2 / +6.1
bound read loop                 +79.7                 +69.0
ECO flat setup / hold           +42.1 / +10.0         +42.1 / +8.7
ECO flat read loop              +115.0                +106.4
ECO flat skew / loop skew       93.5 / 48.3           86.5 / 46.1
ECO bound setup / hold / loop   +5.2 / -0.2 / +19.4   +3.2 / +6.1 / +3.2
A1 bound setup / hold / loop    -                     +5.2 / +6.1 / +68.7
ECO cells added / moved         274 / 5               276 / 10
==============================  ====================  ====================

The partitions were built again and came out the same. The slices' clock
pins now meet within 9 ps: in flat timing their registers average 379.1 to
390.3 ps at SS, and the eastern two, which each took one BUFx2 at the pin,
are now the later ones. The top's own timing with coupling left out pads
hold to 10 ps, and the bound reads +6.1 ps of hold in every build, against
+3.3 ps and +2.5 ps in release 1.2. The crossbar's global route overflows by
13 tracks, at the south edge.

Flat timing read the partitions' port budgets on these layouts as well
(``make port-budgets``, ``make port-budgets-eco``, on the build of the
release run at commit 2423ef6). Every group spends less than its budget, in
both revisions: the nearest is the slices' ``lane_ready`` in the ECO
revision, 653.6 ps against 675 ps, then their status flags at 657.8 against
705 ps and the crossbar's ``map_error`` at 610.3 against 725 ps.

ECO revision
~~~~~~~~~~~~

On this base the ECO stage of commit 5f9e634 ended its repair with coupling
counted at -19.7 ps, and the flat bound read -20.0 ps at two ends of the top,
from the new register ``u_read_control.group_bits[2]`` into
``g_sequencer[1]``. The register hangs on the leaf of the top's tree nearest
to it, which the bound clocks 60 ps later than the sequencer's leaf with the
coupling counted twice, and its QN took 113.1 ps into 10.4 fF. The repair
with coupling counted acts only on long nets and their drivers, and this net
is short. The stage now sizes its own cells, and only those, on the paths
that still miss its margin of 20 ps with coupling counted, with no buffer,
clone or cell move, and takes the sizing back if it makes either timing
worse::

   eco: coupled sizing: setup -19.7 to 12.3 ps with coupling counted, 70.9 to 107.3 ps with it counted once

The bound then passes at +3.2 ps, set by the read loop. The ECO's group
conditions cost the loop 65.8 ps with coupling counted twice on this base
(+69.0 ps base, +3.2 ps ECO), more than the 45 ps that the specification's
loop table holds back; the base's loop kept 23 ps over its required 46 ps,
and the ECO revision keeps the rest. The ECO adds 276 cells, removes 82
unused base cells, moves 10 base cells and resizes 37 in place, 286 added or
moved of the 300 allowed.

Closure against release 1.2
---------------------------

The figures of release 1.3 come from its release runs (*Runs*, release run):
the sign-off's ``slack`` check, and the project's own checks on the same
layouts, which are those of the third trial bit for bit. Release 1.2's were
made at 0.941 ns, so each needed 53 ps more:

========================================  ==============  ==============  =============
figure                                    release 1.2     needs           release 1.3
========================================  ==============  ==============  =============
setup at SS, slice                        +12.2           at least 0      +45.2
setup at SS, crossbar                     +37.3           at least 0      +31.4
setup at SS, top                          +135.8          at least 0      +94.8
setup at SS, ECO                          +92.9           at least 0      +119.1
flat setup                                +22.2           at least 0      +42.1
flat read loop, base                      +211.0          one cycle       +194.9
flat read loop, ECO                       +186.8          one cycle       +106.4
crosstalk bound, setup, base / ECO        +18.9 / +14.7   at least 0      +5.2 / +3.2
crosstalk bound, read loop, base          +84.5           at least +46    +69.0
crosstalk bound, read loop, ECO           +39.0           at least 0      +3.2
========================================  ==============  ==============  =============

Hold at FF against release 1.2, which is not to end lower unless the trade
is named:

===============================  ============  ===========
figure                           release 1.2   release 1.3
===============================  ============  ===========
slice                            +7.4          +9.9
crossbar                         +9.3          +10.8
top                              +7.6          +7.5
ECO                              +7.5          +8.5
flat                             +9.3          +9.9
crosstalk bound, base / ECO      +3.3 / +2.5   +6.1 / +6.1
===============================  ============  ===========

The top's hold is 0.1 ps lower. Its worst hold path is now ``u_pair_2``'s
``lane_number[19]`` into the crossbar's ``lane_number[99]`` at +7.5 ps, where
release 1.2's was ``serdes_data[977]`` into ``u_edge_in`` at +7.6 ps: the
crossbar's view asks 99.1 ps of hold after its clock pin, which the tree
reaches at 139.9 ps, 56.6 ps after ``u_pair_2``'s, and the slice's
``lane_number`` output arrives 163 ps after its pin. The crossbar is clocked
20 ps late by design, for its 800 outputs into ``edge_out``; the path meets
the top's hold margin of the route stage at factor 1 and was left as it is.

The skews stay within their limits with less room than in release 1.2
across the hierarchy at first (90.2 ps in the second trial), and 82.4 ps
after the slices' pins were brought to one arrival (79.2 ps in release 1.2);
between the loop's endpoints 46.5 ps against 42.3 ps. The top's tree came
out about 80 ps deeper than in release 1.2 in the second and third trials,
and its registers average 396.7 ps at SS in flat timing; the cause in the
tree builder was not found. Release 1.3.1 traced it (*Runs*, the top's clock
tree in releases 1.2 and 1.3): 396.7 ps is a late mean and 280.8 ps a midway
mean, the registers came 89.5 ps later like for like, and the figure of about
80 ps matches no like-for-like measure of the top's registers.

The top's IR drop is 1.96% of its 2.2% (release 1.2: 1.87%), and the
workload's power 191.8 mW (182.5 mW), each about 5% more with the
frequency, as the plan expected. SLVT is 4.1% of all placed cells.

RTL change
----------

``lane_lock`` took the lowest matching position of the 25 hunting
comparators through a priority chain, and formed the next offset, the lane
number and the wrap from it. That chain was the slice's longest path at
0.888 ns (flat -30.8 ps on release 1.2's layouts). The comparators of one
window never match at two positions: the marker's 40 bits equal no shift of
themselves by 1 to 24 positions (checked over all 24 shifts), and comparator
0 and the hunting comparators hold the same window whenever the state machine
reads them, since ``searching`` needs the previous word valid, which loads
both. So the position, lane number and wrap are each an OR over the
positions, with no priority. The module keeps every register, and no stage
is added.

``make equiv-restructure`` proves the module equal to its release 1.2 form
(``tests/cases/restructure/lane_lock_1_2.sv``) with Yosys: the registers are
paired by name, and every register's next state and every output are proven
equal by induction over two cycles (480 proven, 0 unproven). Its bad case
(``tests/cases/restructure/every_wrap.patch``, a found marker counted as
wrapped at every position) leaves 1 unproven, and the check fails on it, as
``make test-equiv-restructure`` shows in CI. The proof takes the clock gate
cell as a plain AND gate on both sides (``formal/icg_stand_in.sv``). The
locked bench passes on the changed RTL in every build.

The first trial's form, a sum for each position selected by the lowest
match, was proven equal in the same way, but grew the slice by 10%, and was
replaced.

Clock root of the slice
-----------------------

``flow/cts_post.tcl`` (``CLOCK_ROOT_AT_PIN`` in the slice's ``config.mk``)
finds the tree's root buffer as the buffer that the clock port drives, and
moves it to the free site nearest the clock pin, on the north edge beside the
SRAM columns. The SRAM branches then start there. In the second and third
trials the tree builder had put the root at (21.9, 57.0) um, and it moved to
(19.9, 126.1) um. The SRAMs' branches came out six to eight buffers long,
since a branch from the root must now add the delay that the tree adds
below it, and led the registers by 14.0 to 29.5 ps at SS in the routed
slice (aim 30 ps; release 1.2: 13.4 to 31.8 ps).

Resets at 0.888 ns
------------------

The locked bench's second core reset of ``+test=resets`` waits a random
number of periods written as 0.941 ns, so at 0.888 ns it falls at a random
phase of the clock. The reset runs ``+test=resets +seed=11`` and
``+test=reset_sweep +seed=12`` pass at 0.888 ns in every build, in the
sign-off's bench (Verilator) and in ``make bench-rx_pma`` (the simulator).

The planted fault ``reset_first_stage`` (the first stage of the core reset
synchronizer never reset) is not caught at 0.888 ns. With it, the core
leaves reset one cycle early. The resets run checks the first core reset
cycle for cycle, and at 0.941 ns seed 11 fails on it at cycle 4609
(``pcs_valid`` expected 1, seen 0); at 0.888 ns the same run passes. The
first reset lasts 40.0 ns, 42.5 periods at 0.941 ns and 45.0 at 0.888 ns, so
it releases the core at another phase of the SerDes words' valid cadence. A
release one cycle early only shows where that cycle carries a word; the
cause is this reasoning from the two runs, and was not followed in a
waveform. Seeds 13 and 15 of the same run catch the fault at 0.888 ns
(first failed check at cycle 4634) and pass without it; seeds 14, 16, 17
and 18 do not catch it. The bench is locked and holds its twelve runs, so
the fault stays as a miss of the top's ``faults`` check, listed in
``signoff/pending`` for a later job.
