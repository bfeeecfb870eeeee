Release run
===========

Release 1.5
-----------

Release 1.5 stands at commit 01edd0e. A whole run from a fresh clone beside
the locked limits, with an empty build folder, at the release bars: ``make
THREADS=7 signoff SIGNOFF_ARGS=--release``, then ``make THREADS=7 handoff``.
Every level and the ECO were built from nothing. The sign-off took 68
minutes and the hand-off 22 seconds::

   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS reorder_crossbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rx_pma: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rx_pma_eco: 32 passed; not applicable: antenna, rebuilt
   own checks: all pass
   ECO checks: all pass
   hand-off: passes (base and ECO revision)

``signoff/pending`` is empty. ``lock`` compared the locked bench, model and
limits as they stood at 01edd0e (the register host has been copied in since:
*Release 1.5 with the locked register host*), and ``record`` compared every
figure against ``runs/signoff.csv``, which the record run at the settings of
commit ca4dda7 had renewed with
``--record``. The final DEFs of the slice, the crossbar, the top and the ECO revision
have the same content (SHA-256) as the record run's build. The loop room of 149 ps passed with 194.4 ps, and the
ECO added 267 cells and moved 7 (274 of 300). The hand-off read-back's least margin is +10.2 ps
at ``reg_req`` at FF in the base and +11.2 ps at ``serdes_data[755]`` in the
ECO revision; the least on a SerDes input in the base is +11.4 ps at the
same pin. The top's route stage held the SerDes inputs at +7.1 ps without
their drivers (6.7 ps before its repair). The mutant draw is that of release
1.3.1: top and ECO 30 of 30 and 19 of 20 each, the slice 28 of 30 and 20 of
20, the crossbar 30 of 30.

A first release run at commit e79f0b5, with the top's tree at a skew limit
of 30 ps, was stopped after the slice's sign-off, once the trial at 40 ps
had shown the shallower tree (*Runs*, the top's clock tree, release 1.5).
CI (``.ci/run``, empty HOME, no environment, fresh clone) passed at commit
01edd0e in 31 minutes 25 seconds, with the register port bench and its bad
case.

Release 1.5 with the locked register host
-----------------------------------------

The locked register host was copied in at commit 6db55ab. It fails when
``reg_ack`` rises while ``reg_req`` is low ("reg_ack rose without a
request"), and when ``reg_ack`` rises a second time for a request that the
host still holds after its answer ("reg_ack rose again for a request that it
had answered"). The copy that the release run at 01edd0e compared let
``reg_ack`` rise with ``reg_req`` low in the register cycle after a host that
had held an answered request dropped it, and did not check a second rise.

``signoff lock`` passed at 6db55ab (0 of 9 locked files missing or changed).
In a fresh clone at 6db55ab, with the release run's build folder, whose
final DEFs are the release run's (SHA-256), the sign-off's ``lock``,
``design`` and ``bench`` checks of the base and the ECO revision ran with
``signoff run signoff/CONFIG.toml -j 7 --only lock,design,bench``::

   rx_pma      PASS lock 3 of 3, design 14 of 14, bench 16 of 16 (134 s); SIGNOFF PARTIAL
   rx_pma_eco  PASS lock 2 of 2, design 14 of 14, bench 16 of 16 (150 s); SIGNOFF PARTIAL

All twelve runs of the bench passed in each configuration, with the
workload's throughput at 900.9 Gb/s as before. The project's simulator ran
every test of the bench in both builds at both grades (``tb/run_bench.sh
DESIGN --period P`` at 0.888 and 0.941 ns): 12 passed and 0 failed in each
of the four, 48 runs.

At commit 9f52703, with the new copy, the project's planted faults (``make
THREADS=4 bench-faults``) gave "all 18 fault runs caught (9 faults)", with
the unpatched base and ECO revision passing, and its REVISION mutants
(``make THREADS=4 bench-revision-mutants``) "17 of 17 caught". The
sign-off's ``gatesim`` and ``faults``, which run the bench on the netlists
and on the planted faults, ran in the clone at 6db55ab on the release run's
build with ``--only gatesim,faults``::

   rx_pma      PASS gatesim 24 of 24 (148 s), faults 8 of 8 (481 s); SIGNOFF PARTIAL
   rx_pma_eco  PASS gatesim 24 of 24 (134 s), faults 1 of 1 (211 s); SIGNOFF PARTIAL

Each ``faults`` printed the note that the project is over 3 GB, so that its
copies lacked 176 (base) and 175 (ECO) built files of over 1 MB; the release
run's log has no such note. The other checks of the release run do not read
the bench. CI (``.ci/run``, empty HOME, no
environment, fresh clone) passed at commit 9f52703, with the new copy, in
25 minutes 18 seconds; it runs the sign-off's ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` of every level and the ECO revision.

Release 1.4 candidate
---------------------

Release 1.4's candidate stands at commit 404208c. A whole run from a fresh
clone beside the locked limits, with an empty build folder, at the release
bars: ``make THREADS=7 signoff SIGNOFF_ARGS=--release``, then ``make
THREADS=7 handoff``. Every level, the ECO and A1 were built from nothing. The
sign-off took 63 minutes and the hand-off 23 seconds::

   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS reorder_crossbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rx_pma: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rx_pma_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS rx_pma_a1: 32 passed; not applicable: antenna, rebuilt
   own checks: all pass
   ECO checks: all pass
   A1 checks: all pass
   hand-off: passes (base, ECO revision and A1)

``signoff/pending`` is empty. ``lock`` compared the locked bench, model and
limits, and ``record`` compared every figure against ``runs/signoff.csv``,
which the record run on the development build at commit 7f91c21 had renewed
with ``--record``. The final DEFs of the slice, the crossbar, the top, the ECO
revision and A1 have the same content (SHA-256) as the development build's.
The own checks now include the port budgets against the final layouts, base
and ECO, and the loop room of 71 ps, which the base passed with 96.3 ps. The
hand-off read-back's least margin is +15.3 ps at ``reg_wdata[3]`` in the base
and the ECO revision and +15.5 ps in A1, and on the SerDes inputs +17.8 ps at
``serdes_data[951]`` in every build. The mutant draw is that of release
1.3.1: top, ECO and A1 30 of 30 and 19 of 20 each, the slice 28 of 30 and 20
of 20, the crossbar 30 of 30.

The candidate is not released. Its slice's clock group draws 2.0 uW more
than release 1.3's, where the plan asks for no rise in any level (*Runs*,
clock power by level), so release 1.3.1 stays the released base. CI
(``.ci/run``, empty HOME, fresh clone) passed at commit 7f91c21 in 24 minutes
40 seconds.

Release 1.3.1
-------------

Release 1.3.1 stands at commit e82b842. A whole run from a fresh clone beside
the locked limits, with an empty build folder, at the release bars: ``make
THREADS=7 signoff SIGNOFF_ARGS=--release``, then ``make THREADS=7 handoff``.
Every level, the ECO and A1 were built from nothing. The sign-off took 73
minutes and the hand-off 22 seconds::

   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS reorder_crossbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rx_pma: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rx_pma_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS rx_pma_a1: 32 passed; not applicable: antenna, rebuilt
   own checks: all pass
   ECO checks: all pass
   A1 checks: all pass

``signoff/pending`` was empty. ``lock`` compared the three levels' locked
limits and passed. ``faults`` caught every planted fault: 8 of 8 in the top,
1 of 1 in the ECO revision and 3 of 3 in A1. ``record`` compared every
figure with ``runs/signoff.csv`` and passed; its bench figures had been
renewed at commit 8c658da by ``signoff run --only bench --record`` of each
configuration, because the workload run's ``bench_cycles`` moved from 5907
to 6042 (+2.3%, over the 2% that ``record`` allows): the release probe after
power-up and its ``ERROR`` read delay the run by 135 cycles. The throughput
stayed at 900.9 Gb/s. After the run, ``scripts/record_columns.py`` gave every
row of the file this commit and its verdict.

The sign-off's mutant draw:

=====================  ==========  ============
configuration          all         control
=====================  ==========  ============
``lane_pair``          28 of 30    20 of 20
``reorder_crossbar``   30 of 30    none drawn
``rx_pma``             30 of 30    19 of 20
``rx_pma_eco``         30 of 30    19 of 20
``rx_pma_a1``          30 of 30    19 of 20
=====================  ==========  ============

The survivors are the SRAM's write enable during a restart in the top, the
ECO revision and A1, and in the slice the SRAM's read enable stuck at 1 and a
count bit of ``window_ready`` stuck at 1, each with its reason in the
testbench notes. The bench took 9.4 to 11.7 s of simulation in each
configuration, under the 40 s allowed.

The final DEFs of the slice, the crossbar, the top, the ECO revision and A1
have the same content (SHA-256) as those of release 1.3's release run, so
the layouts, views and figures of release 1.3 stand for this release::

   8ab28a75d5bd4436...  lane_pair/final/lane_pair.def
   03f3afc55bda7430...  reorder_crossbar/final/reorder_crossbar.def
   42e76b6217917ecc...  rx_pma/final/rx_pma.def
   ab3b2d7b86849712...  eco/final/rx_pma.def
   d615bbaa3c66a376...  metal/final/rx_pma.def

The base's read loop kept 69.0 ps with coupling counted twice ahead of the
ECO stage, at least the 66 ps that ``make check-loop-room`` now asks for. The
hand-off read-back of all three builds passed with the same report as
release 1.3's, least margin +2.2 ps at ``serdes_valid[6]`` hold at FF
(*Runs*, the top's clock tree in releases 1.2 and 1.3, explains it).

The bench's own checks ran on the development build at commit 9b53693, whose
bench is the release's: ``make bench-faults`` caught all twelve planted
faults at 0.888 and 0.941 ns (24 of 24 runs), ``make bench-survivors``
failed each of the three survivors' cases at both grades (6 of 6), ``make
bench-release-sweep`` passed the design at 32 of 32 shifts and caught a
release one edge early and one edge late at 32 of 32 at each grade, and
``make bench-revision-mutants`` caught 26 of 26 REVISION mutants, with all twelve runs passing on both harnesses first. The workload gave 900.90 Gb/s at
0.888 ns and 850.16 Gb/s at 0.941 ns (``tb/run_bench.sh --period``, as
``make bench-grades`` runs it). CI passed at the same commit in a fresh clone
with an empty HOME, in 25 minutes.

Release 1.3
-----------

Release 1.3 stands at commit 2423ef6. A whole run from a fresh clone beside
the locked limits, with an empty build folder: ``make THREADS=7 signoff
SIGNOFF_ARGS=--record``, then ``make THREADS=7 handoff``. ``--record`` wrote
the run's figures into ``runs/signoff.csv``, since the new period moved every
figure of release 1.2's record, so the ``record`` check did not compare in
this run (not applicable); the figures of the development build of the same
layouts and of the first release run below agree with them. The sign-off
took 74 minutes, with CI running beside it, and the hand-off 27 seconds::

   SIGNOFF PASS lane_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS reorder_crossbar: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN rx_pma (not signed off): 29 passed; open: faults; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS rx_pma_eco: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS rx_pma_a1: 31 passed; not applicable: antenna, rebuilt, record
   own checks: all pass
   ECO checks: all pass
   A1 checks: all pass

``lock`` compared the locked limits and the locked bench and model in every
configuration, and passed. The top's only open item is ``faults``: the
locked bench misses the planted fault ``reset_first_stage`` at 0.888 ns,
which ``signoff/pending`` lists (*Runs*, faster speed grade). The other
eleven planted faults were caught (7 of 8 in the top, 1 of 1 in the ECO
revision, 3 of 3 in A1). The final DEFs of the slice, the crossbar, the top,
the ECO revision and A1 have the same content (SHA-256) as those of the first
release run and of the development build, so the figures of *Runs*, faster
speed grade, made on the development build, stand for this run. The views
of all five sets passed the corner-order check, with the least step
+13.9 ps at the top's ``reg_clk`` insertion, and the hand-off read-back of
all three builds passed, with the least margin +2.2 ps, the hold of
``serdes_valid[6]`` at FF in every build (release 1.2: +4.3 ps at
``serdes_data[1011]``).

The first run, at commit e403411
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run of release 1.3, at commit e403411 and in the same
way, signed off the slice, the crossbar and A1, gave SIGNOFF OPEN for the
top on the same listed fault, and failed the ECO revision on ``frozen``
alone: its exceptions still named release 1.2's 42 removed cells, where the
ECO on the new base removes 82 other unused cells and moves ten. Every other
check of the ECO revision passed. ``make eco-frozen-except`` wrote the new
names from that run's ECO, whose layout the next run made again bit for bit,
and commit 2423ef6 holds them. The first run was stopped during the own
checks, after A1's sign-off.

Release 1.2
-----------

Release 1.2 stands at commit 08f7dec. A whole run from a fresh clone beside
the locked limits, with an empty build folder, on another machine than the run
at commit 6bb4830 below, repeated that run at commit 08f7dec, which adds the
corner-order check of the timing views to the own checks of every build
(*Runs*, corner order of the timing views): ``make THREADS=7 signoff``, then
``make THREADS=7 handoff``. It took 65 minutes and 28 seconds, and the hand-off
28 seconds::

   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS reorder_crossbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rx_pma: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rx_pma_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS rx_pma_a1: 32 passed; not applicable: antenna, rebuilt
   own checks: all pass
   ECO checks: all pass
   A1 checks: all pass

``lock`` compared the locked limits and ``record`` every main figure against
``runs/signoff.csv`` in each configuration, and passed. ``faults`` planted the
bench's twelve faults (8 of 8 in the top, 1 of 1 in the ECO revision, 3 of 3
in A1) and the bench caught each. The final DEF of the slice, the crossbar,
the top, the ECO revision and A1 has the same content (SHA-256) as in the
development build of the same commit on this machine, so every figure of the
run at commit 6bb4830 below stands. The views of all five sets passed the
corner-order check with the least step +13.1 ps, and the hand-off read-back
of all three builds passed with the least margin +4.3 ps in the base and A1
and +5.2 ps in the ECO revision, each the hold of ``serdes_data[1011]`` at
FF.

The run at commit 6bb4830
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 was first signed off by a whole run from a fresh clone beside the
locked limits, with an empty build folder, at commit 6bb4830: ``make
THREADS=7 signoff``, which rebuilds every level, the ECO and A1 and runs
``signoff run`` on the slice, the crossbar, the top, the ECO revision and
A1 and the project's own checks of each build, then ``make THREADS=7
handoff``. It took 64 minutes.

::

   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS reorder_crossbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rx_pma: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rx_pma_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS rx_pma_a1: 32 passed; not applicable: antenna, rebuilt
   own checks: all pass
   ECO checks: all pass
   A1 checks: all pass

``lock`` compared the locked limits in every configuration (``0 of 3 locked
files are missing or changed``), and ``record`` every main figure against
``runs/signoff.csv``, which the development build's passing whole runs of the
same layouts wrote (commits 61bf030 and c543123): the final DEF of every
level, of the ECO revision and of A1 has the same content in both builds.
``faults`` planted the bench's twelve faults in the top, the ECO revision and
A1, and the bench caught each. The own checks include the crosstalk bound of
all three builds, which passed.

The hand-off of all three builds was read back and passed, with the least
margin +4.3 ps, the hold of ``serdes_data[1011]`` at FF.

==========================  ==================  ==================  ==================
figure                      base                ECO                 A1
==========================  ==================  ==================  ==================
setup at SS, top            +135.8 ps           +92.9 ps            +135.8 ps
hold at FF, top             +7.6 ps             +7.5 ps             +7.6 ps
placed cells, top           8,960               9,159               8,960
cells changed                                   254 added, 55       none; 24 nets
                                                removed, 1 resized  rerouted
IR drop, top                1.87%               1.87%               1.87%
IR sum, slice plus top      2.16%               2.16%               2.16%
power, workload             182.5 mW            182.6 mW            182.5 mW
flat read loop              +211.0 ps           +186.8 ps           +210.6 ps
clock skew, flat            79.2 ps             80.4 ps             79.2 ps
read-loop endpoint skew     42.3 ps             42.2 ps             42.3 ps
crosstalk bound, setup      +18.9 ps            +14.7 ps            +18.9 ps
crosstalk bound, hold       +3.3 ps             +2.5 ps             +3.3 ps
==========================  ==================  ==================  ==================

The slice gave +12.2 ps of setup and +7.4 ps of hold with 0.30% of drop, and
the crossbar +37.3 ps, +9.3 ps and 0.17%.

An earlier release run at commit fb45dc4, before the faults were listed, was
stopped after the slice's sign-off (SIGNOFF PASS) so that the run above could
take the faults in. CI (``.ci/run`` with an empty HOME) passed in a fresh
clone at commit fb45dc4, and on the machine of the run at commit 08f7dec in
fresh clones at commit ca700e1 (22 minutes) and at commit 9e45f5d, which
records that run (28 minutes, with the corner-order check's bad case).

Not run or not judged: the sign-off's DRC covers a sample of windows, and its
LVS traces the metal to the cells' pins.

Release 1.1
-----------

Release 1.1 was signed off by a whole run from a fresh clone beside the
locked limits, with an empty build folder, at commit 208a294: ``make
THREADS=7 signoff``, which rebuilds every level and the ECO and runs
``signoff run`` on the slice, the crossbar, the top and the ECO revision and
the project's own checks of both revisions, then ``make THREADS=7 handoff``.
It took 49 minutes.

::

   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS reorder_crossbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rx_pma: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rx_pma_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own checks: all pass
   ECO checks: all pass

Both revisions' own checks passed: scan shift of every chain (longest 212 in
the base top and 232 in the ECO's), the four-state runs, flat timing, cell mix
(SLVT 5.0% overall, 5.1% with the ECO revision), pin order and the IR sum
(2.17%). ``lock`` compared the locked limits, tests and model in every
configuration, and ``record`` the figures against ``runs/signoff.csv``. The
hand-off read-back of both revisions passed, with the least margin +8.2 ps,
the hold of ``serdes_valid[2]`` at FF.

Its layouts are those of the development build of commit ef88a32, bit for
bit: the final DEF of every level and of the ECO revision has the same
checksum in both builds, and the ECO removed the same 82 cells that the ECO's
settings name. The figures of ``runs/signoff.csv`` come from the sign-off
runs of that development build, each of which passed, and the release run's
``record`` check compared its figures against them.

==========================  ==================  ==================
figure                      base                ECO
==========================  ==================  ==================
setup at SS, top            +131.2 ps           +42.6 ps
hold at FF, top             +10.6 ps            +9.8 ps
placed cells, top           8,828               8,983
cells added by the ECO                          237, 82 removed, none moved
IR drop, top                1.87%               1.87%
power, workload             182.5 mW            182.6 mW
flat setup, hold            +23.8 ps, +8.7 ps   +12.4 ps, +8.7 ps
flat read loop              +170.2 ps           +104.7 ps
clock skew, flat            72.8 ps             73.2 ps
read-loop endpoint skew     28.9 ps             29.3 ps
longest scan chain          212                 232
==========================  ==================  ==================

The slice gave +26.0 ps of setup and +9.4 ps of hold with 0.30% of drop, and
the crossbar +32.1 ps, +8.7 ps and 0.16%.

Not run or not judged: the sign-off's DRC covers a sample of windows, and its
LVS traces the metal to the cells' pins.

Release 1.0
-----------

Release 1.0 was signed off by a whole run from a fresh clone with an empty
build folder, at commit b35eca2: ``make THREADS=7 signoff``, which
rebuilds every level and the ECO and runs ``signoff run`` on the slice, the
crossbar, the top and the ECO revision and the project's own checks of both
revisions, then ``make THREADS=7 handoff``. It took 49 minutes.

::

   SIGNOFF PASS lane_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS reorder_crossbar: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS rx_pma: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS rx_pma_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   own checks: all pass
   ECO checks: all pass

==========================  ==================  ==================
figure                      base                ECO
==========================  ==================  ==================
setup at SS, top            +92.0 ps            +28.5 ps
hold at FF, top             +10.3 ps            +8.9 ps
placed cells, top           15,730              16,012
cells added by the ECO                          282, none moved
IR drop, top                1.88%               1.88%
power, workload             185.9 mW            186.0 mW
flat setup, hold            +23.2 ps, +8.3 ps   +14.7 ps, +8.3 ps
flat read loop              +178.2 ps           +16.6 ps
clock skew, flat            80.4 ps             80.4 ps
longest scan chain          212                 232
==========================  ==================  ==================

The slice gave +25.5 ps of setup and +10.6 ps of hold with 0.30% of drop, and
the crossbar +33.8 ps, +8.2 ps and 0.17%. Both revisions' own checks passed:
scan shift of every chain, the four-state runs, flat timing, cell mix (SLVT
3.3%), pin order and the IR sum (2.17%). The hand-off read-back of both
revisions passed.

The same commit content built the same layouts, bit for bit, as the
development build at ``THREADS=7``, and an earlier whole run at commit 483dfe2
gave the same verdicts and figures, before the bench's last runs were added.

Not run or not judged: the clone had no locked limits beside it, so ``lock``
compared nothing there; ``signoff run --only lock`` of each configuration in
the development checkout passed. The sign-off's DRC covers a sample of
windows, and its LVS traces the metal to the cells' pins.
