# Albacete-PMA: receive PMA lane demux and breakout gearbox

Albacete-PMA is the receive PMA lane demux and breakout gearbox of one
800GbE switch port, in ASAP7, in two speed grades from one layout: the core
at 1.125 GHz for SerDes lanes up to 112.5 Gb/s, and at 1.0625 GHz for
106.25 Gb/s lanes. It takes eight SerDes lanes of 128-bit words, turns each
into 100-bit words, deals them onto 32 PCS lanes of 25 bits, locks each lane
to its alignment marker, removes up to 100 ns of lane-to-lane skew in sixteen
two-port 128x64 SRAMs, and reorders the lanes for 1x800G, 2x400G, 4x200G or
8x100G. It is built as a top (`rx_pma`) with four lane-pair slices
(`lane_pair`) and one reorder crossbar (`reorder_crossbar`).

![Routed top: four slices and the crossbar in one row, with the data wires to the crossbar in the channels beside it](doc/images/rx_pma.png)

The function, timing and floorplan are in *Receive PMA lane demux and
breakout gearbox* (`doc/specification.rst`), the ports and registers in
*Receive PMA interface* (`doc/interface.rst`), the hand-off in *Integration
notes* (`doc/integration.rst`), the two revisions and their limitations in
*Release notes* (`doc/release_notes.rst`), and the plan's review in *Design
review* (`doc/design_review.rst`).

## Status

**Release 1.5 is the released base, at commit 01edd0e.** It mends two
functional faults of the base RTL that every earlier release carries, in both
revisions: the last row read before a mode change left the block with
`pcs_valid` high through the new mode's lane map, and a request that the host
held after its acknowledge across a reset was served again, so that its
acknowledge answered the host's next request, whose write was lost
(*Release notes*, release 1.5). The design is laid out again with the mends,
on release 1.4's clock trees, and the ECO revision is made again on the new
base. Release 1.5 misses one target of release 1.4's plan, which asked the
clock power of every level not to rise: the slice's clock group draws 2.0 uW
and the top's 10.9 uW more than release 1.3's, while the crossbar's falls by
20.0 uW and the whole block's by 1.1 uW (*Open items*).

The layout is signed off at a core period of 0.888 ns (1.125 GHz), and it
meets the 1.0625 GHz grade (0.941 ns) as it stands, since setup slack only
grows with the period, hold does not depend on it, and every port budget is
a time. The ECO revision (`make eco`) is made on the same base; REVISION at
`0x07` reads `0x00` in the base and `0x10` in the ECO revision. A whole
sign-off from a fresh clone beside the locked files, with an empty build
folder, at the release bars (`make THREADS=7 signoff SIGNOFF_ARGS=--release`,
then `make handoff`), gave:

| configuration | build | verdict |
|---|---|---|
| `signoff/lane_pair.toml` | all | SIGNOFF PASS |
| `signoff/reorder_crossbar.toml` | all | SIGNOFF PASS |
| `signoff/rx_pma.toml` | base (A0) | SIGNOFF PASS |
| `signoff/rx_pma_eco.toml` | ECO revision (B0) | SIGNOFF PASS |

`signoff/pending` is empty, `lock` compared the locked bench, model and
limits as they stood at commit 01edd0e, and `record` compared every figure
against `runs/signoff.csv` in each configuration. The locked register host
was copied in after the release run (commit 6db55ab); with it, the
sign-off's `lock`, `design`, `bench`, `gatesim` and `faults` checks of
`rx_pma` and `rx_pma_eco` pass on release 1.5's layouts (*Runs*, release
run). The project's own checks of both builds and the hand-off
read-back passed (*Runs*, release run). The run took 68 minutes and the
hand-off 22 seconds, and its final DEFs equal those of the record run's build
(SHA-256), from which the record and the figures below come. CI (`.ci/run`)
passed in a fresh clone with an empty HOME at commit 01edd0e in 31 minutes,
and again with the locked register host at commit 9f52703 in 25 minutes; the
commits after 01edd0e change that copy, records and documents only.

| grade | core clock | SerDes lanes | 1x800G throughput | run |
|---|---|---|---|---|
| 1.125 GHz | 0.888 ns | up to 112.5 Gb/s | 900.9 Gb/s | sign-off bench, `make bench-grades` |
| 1.0625 GHz | 0.941 ns | 106.25 Gb/s | 850.16 Gb/s | `make bench-grades` |

The bench and the model are locked, with a test of each mend: `mode_write`,
`resets` and `reset_sweep` fail on the RTL before the mends at both grades,
in the base and the ECO revision (*Runs*, mended base). With the register
host as now locked, all twelve runs pass on the mended RTL in both builds at
both grades (*Runs*, release run). The bench catches all nine planted faults at both
grades (`make bench-faults`, 18 of 18 runs, with the register host as now
locked), and the register port's own
bench fails on the register file before the mend (`make
test-bench-register-port`).

Metal step A1 (REVISION `0x01`) was a metal step on release 1.3.1's masks.
The new base is a new set of masks, so A1 is not made on it: its patch
`eco/metal.patch`, its stage `eco/metal.mk` with `tools/metal.tcl`, its
sign-off settings `eco/rx_pma_a1.toml` and its planted faults in
`tests/cases/bench_faults_a1` stay in the tree, outside the build and CI, and
run at commit e82b842, where the Makefile includes the stage and the settings
and faults stand in `signoff/` and `tests/cases/bench_faults`.

Release 1.4's candidate (commit 404208c) was not released. Release 1.3.1
stands at commit e82b842, release 1.3 at 2423ef6, and releases 1.0, 1.1 and
1.2 at b35eca2, 208a294 and 08f7dec, and each builds from its commit
(*Release notes*).

The base revision's RTL was frozen at commit 565a5bd. Three changes followed
the freeze: the crossbar's selects were factored, because its global route
at the specified 50% starting utilization overflowed on the frozen RTL
(*Runs*, crossbar routing); for release 1.3, the lock unit takes the matching
position as an OR over the positions instead of a priority chain,
cycle-exact and proven equal to release 1.2's form (`make
equiv-restructure`; *Runs*, faster speed grade); and for release 1.5, the
mends of the lane map and the register file (commit 134d6e2). The ECO
revision is the RTL patch `eco/rtl.patch`, applied by make to a copy of the
RTL.

## Targets and results

The figures are release 1.5's, from the sign-off runs of its layouts and the
project's checks on them (the record run at the settings of commit ca4dda7,
whose layouts the release run repeats), with release 1.3's beside them in
brackets. Slack is setup at SS and hold at FF in func, from the sign-off's
`slack` check.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 0.888 ns (1.125 GHz) | setup slack at SS: slice +49.1 ps, crossbar +26.4 ps, top +121.5 ps, ECO +120.3 ps (+45.2, +31.4, +94.8, +119.1); the crossbar's loss is named in *Release notes* | sign-off `slack` |
| hold, SS and FF | not negative, and the top at least release 1.2's +7.6 ps | slice +11.2 ps, crossbar +9.5 ps, top +10.2 ps, ECO +3.2 ps (+9.9, +10.8, +7.5, +8.5); the ECO's loss is named in *Release notes* | sign-off `slack` |
| top's registers | midway mean at most 300 ps at SS, flat | 278.7 ps (370.3 ps) | `make check-flat-timing` |
| partition views | no pad; insertion as the tree needs | slice 148.4 to 189.1 ps, crossbar 125.8 to 140.9 ps at SS (172.9 to 231.2, 155.2 to 174.7) | the views; *Runs*, the top's clock tree |
| clock skew across the hierarchy | at most 100 ps | 75.2 ps base, 75.3 ps ECO (82.4, 86.5), flat | `make check-flat-timing` |
| skew between read-loop endpoints | at most 50 ps | 25.4 ps base, 25.5 ps ECO (46.5, 46.1), flat | `make check-flat-timing` |
| hand-off read-back | at least +4.3 ps | +10.2 ps at `reg_req` in the base, +11.2 ps at `serdes_data[755]` in the ECO revision (+2.2 ps); SerDes hold without drivers +7.1 ps after the route stage's repair | `make handoff`, the top's route stage |
| clock power | no rise in any level | **not met**: slice +2.0 uW (1,870.8 against 1,868.8 uW), top +10.9 uW (2,057.1 against 2,046.2 uW); crossbar -20.0 uW, block -1.1 uW | `make power-trace-levels`, sign-off `power` |
| power, workload | not above release 1.3 | 190.96 mW base, 191.02 mW ECO (191.8 mW) | sign-off `power` |
| uncertainty | 30 ps setup, 8 ps hold | in every mode's SDC | sign-off `sdc` |
| port budgets | SerDes in 380 ps, PCS out 420 ps, register port 5 ns, scan 444 ps in func | held in both builds | sign-off `sdc`, `clocks`; hand-off read-back |
| partition budgets | derived from flat timing at 0.888 ns on release 1.4's base and its ECO | every port group spends less than its budget, base and ECO; nearest: the slices' status flags in the ECO, 654.7 of 700 ps | `make check-budgets`, `check-budgets-eco` |
| throughput, 1x800G | at least 900.8 Gb/s at 0.888 ns; 850 Gb/s at 0.941 ns | 900.9 Gb/s; 850.16 Gb/s | bench `+test=workload`, sign-off `goals`; `make bench-grades` |
| latency beyond FIFO residency | at most 14 cycles | at most 13 cycles | bench `+test=cadence` |
| resets at any time | pass at 0.888 ns | `+test=resets` and `reset_sweep` pass in both builds | sign-off `bench` |
| mode change and held requests | every valid word in the old or new mode's order; no access served twice | `mode_write`, `resets`, `reset_sweep` pass in both builds at both grades; the register port bench passes | sign-off `bench`, `make test-bench-register-port` |
| REVISION at `0x07` | A0 `0x00`, B0 `0x10`; writes ignored | read after each reset, during and after a mode write, and written, in both builds | bench |
| flat setup and hold | not negative, and not below release 1.3 unless named | setup +74.7 ps in both builds (+42.1); hold +10.0 ps base, +3.8 ps ECO (+9.9, +8.7), the ECO's on a scan hop named in *Release notes* | `make check-flat-timing`, `-eco` |
| read loop across slices | one cycle | +274.3 ps base, +153.3 ps ECO (+194.9, +106.4), flat | `make check-flat-timing` |
| crosstalk, the project's own bound | coupling counted twice at SS, none at FF, no negative slack | setup +20.5 ps in both builds (+5.2, +3.2); hold +2.3 ps base, +2.2 ps ECO (+6.1), on a scan input named in *Release notes*; read loop +194.4 ps base, +63.2 ps ECO (+69.0, +3.2) | `make check-crosstalk`, `-eco` |
| ECO's room in the read loop | at least 149 ps in the base's bound, the most that the ECO cost on release 1.5's layouts | 194.4 ps | `make check-loop-room`, before the ECO stage |
| spare cells | about 1% of each level | slice 175, crossbar 287, top 100 with 8 spare flip-flops, all tied and placed | floorplan check |
| timing views, one corner each | every delay arc shorter at FF than TT, at TT than SS | all four sets of views pass | `make check-view-corners`, `-eco` |
| SLVT | at most 28% of cells | 5.3% of all placed cells (4.1%); slice 7.6%, crossbar 0.2%, top 2.6% | `make check-cell-mix` |
| outline and starting utilization | outline of release 1.2 held; slice 53%, crossbar 50% within 1.5 points | 299.1 x 149.0 um, 44,571 um2; slice 52.3%, crossbar 49.7% at the start, as in release 1.3 | floorplan check, `make check-cell-mix` |
| static IR drop | 3% in all: 0.8% per partition, 2.2% top | slice 0.31%, crossbar 0.17%, top 1.95%; sum 2.26% (2.27%) | sign-off `ir`, `make check-ir-sum` |
| scan | chains of at most 256 | 87 chains, all shift | `make check-scan-rx_pma` |
| ECO size | at most 300 cells added or moved in the top, none in a partition | 267 added, 7 moved (274; 286), 49 resized in place, 72 unused base cells removed, 100 spares kept | sign-off `frozen` of the ECO |
| planted faults | each fails the bench, at both grades | 8 of 8 in the base RTL, 1 of 1 in REVISION of the ECO revision; 18 of 18 runs at both grades | sign-off `faults`, `make bench-faults` |
| mutants of the sign-off's draw | 26 of 30 and 14 of 20 | top and ECO 30 of 30 and 19 of 20 each, slice 28 of 30 and 20 of 20, crossbar 30 of 30, as in release 1.3.1; REVISION of B0 17 of 17 | sign-off `mutants`, `make bench-revision-mutants` |
| cells | slice about 21,000, crossbar 24,000, top 10,000 | placed: slice 15,611, crossbar 24,483, top 9,042 own | sign-off `placement`, `make check-cell-mix` |

Timing and power that rest on the SRAM's typical-only view are estimates.
`doc/images/rx_pma_spares.png` maps the top's spare cells, and
`doc/images/rx_pma_clock_tree.png` draws the top's routed clock tree of `clk`
with its root buffer and the designed delay chains at the crossbar's and the
slices' clock pins. `make pictures` drew them on release 1.5's layouts (the
record run's build).

## Open items

Nothing stands in `signoff/pending`. The crosstalk bound is the project's own
check (`make check-crosstalk*`), since the sign-off has none and the router's
noise cures are off; both builds pass it.

- **The clock power of two levels is over release 1.3's**, where release
  1.4's plan asks for no rise in any level: the slice's clock group by
  2.0 uW, as in release 1.4's candidate (the tree builder's second
  first-level buffer, 12.1 uW, and 14.4 uW more at the leaves, against the
  pad and 17.0 uW of SRAM branches gone), and the top's by 10.9 uW (160
  clock cells against 149). The crossbar's falls by 20.0 uW and the whole
  block's by 1.1 uW. Release 1.5 is released with it, since it is the first
  base without the two functional faults.
- Figures of release 1.3 that got worse, each named with its cause in
  *Release notes*: the crossbar's setup (+26.4 against +31.4 ps), the ECO's
  hold (+3.2 against +8.5 ps) and flat hold (+3.8 against +8.7 ps) on a scan
  hop between two of its new flip-flops, the crossbar's hold (+9.5 against
  +10.8 ps), the crosstalk bound's hold (+2.3 ps base, +2.2 ps ECO, against
  +6.1 ps) on the scan inputs into the crossbar, and the SLVT share (5.3%
  against 4.1%).
- The top's tree, and with it the read loop and the hold of the paths into
  the crossbar, move with the top's synthesis and placement, which move with
  every change to the RTL or to a partition's views. The kept layout repeats
  exactly, but a change needs the top judged again (*Runs*, the top's clock
  tree, release 1.5).
- Release 1.5's base reads `0x00` at REVISION, as release 1.3.1's base does,
  so software cannot tell the two bases apart.
- The ECO revision adds or moves 274 cells of the 300 allowed; it also
  resizes 49 base cells in place.
- The REVISION mutants of B0 are the project's own draw; the sign-off's draw
  holds none there.
- The lock unit's restructuring is proven equal to release 1.2's by Yosys
  with the clock gate cell taken as a plain gate on both sides.
- Mutants that survive the sign-off's draw cannot be reached at the ports,
  by reasons that are argued and not proven: the SRAM's write enable during
  a restart (top and ECO), and in the slice the comparators' `window_ready`
  and the SRAM's read enable (*Testbench*, `tb/README.rst`, section
  Mutants).
- The register port bench holds its requests only after their acknowledge
  across a reset, drops requests only without a reset, and runs one seed at
  one clock phase, so the two losses that *Resets* accepts are not exercised
  there.
- The bench's release probe overflows the gearboxes on purpose, with bursts
  beyond the SerDes cadence, and the paused resets rewrite the spacing twice
  to keep the model's lock units in step with the block's.
- The slice places 15,611 cells against 21,000, because P = 25 is the
  largest marker search.
- Timing, power and drop through the SRAMs rest on their typical-only view and
  are estimates. The sign-off's DRC ran on a sample of windows, and the kit has
  no LVS deck beyond tracing the metal to the cells' pins.
- The placed-netlist proof of the top turns the equivalence checker's control
  rule off, because the top has two clocks.
- An edit of the top's `flow/rx_pma/config.mk` reruns the partitions' layouts
  too, since the outlines of all levels are sized in one step; the layouts
  come out the same.
- The records of release 1.2's trials name development commits that the
  history does not keep; their changes stand in commits 9d9d59f to 61bf030.
  Every figure of the records of releases 1.3 to 1.5 names a commit of this
  history.

## Using the repository

You need the machine's EDA installation: the sign-off command `signoff`, the
synthesizer, the router, the simulator and the equivalence checker named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator, KLayout and OpenROAD. `tools/` holds everything that
names a particular tool.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks of every level and the ECO revision (lock, design, bench, coverage, mutants), the slice through placement with its floorplan, constraint and equivalence checks, early sign-off runs of every level, the workload at both speed grades, the lock unit's equivalence with release 1.2, the register port bench, and the bad cases of the hand-off read-back, the register port bench, the grades' throughput, the equivalence proof, the loop-room check and the budget check |
| `make place-LEVEL` | synthesis, floorplan, scan and placement of a level |
| `make signoff-layouts` | every level to GDS, partitions first |
| `make eco` | the ECO revision: the patched RTL's synthesis and its edit of the base's routed top |
| `make signoff` | every level and the ECO again from nothing, `signoff run` on each, and the project's own checks of both builds |
| `make own-checks`, `make eco-checks` | scan shift, four-state simulation, flat timing, crosstalk bound, cell mix, pin order, IR sum and the timing views' corner order of each build |
| `make power-trace`, `make power-trace-levels` | the top's clock and register power cell by cell, and every level's clock power by class with the block's totals, each on a build's sign-off power check (`POWER_BUILD`) and against an earlier build (`POWER_BEFORE`) |
| `make spare-power`, `make serdes-hold` | the spare cells' power by level from the sign-off runs, and the top's SerDes hold paths split into data delay and capture clock offset |
| `make bench-rx_pma`, `make bench-rx_pma_eco`, `make bench-faults` | the bench's twelve runs of a build in the simulator, and its nine planted faults at both speed grades |
| `make bench-release-sweep` | the core reset's release moved over a whole word cadence at both grades, on the design and on a core released one edge early or late (about ten minutes, outside CI) |
| `make bench-survivors` | the hand-made cases of the mutants that survived release 1.3's draw, each failing its run at both grades (outside CI) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both builds of the top in `build/handoff`, read back against each other |
| `make bench-grades` | the workload run at 0.888 ns and at 0.941 ns, each against its grade's throughput goal |
| `make bench-register-port`, `make test-bench-register-port` | the register port alone under its unit bench, and that bench failing the register file from before the mend of a held request |
| `make equiv-restructure` | the RTL restructured for the faster grade proven equal to its release 1.2 form |
| `make port-budgets`, `make port-budgets-eco` | the partitions' port budgets as flat timing spends them, from which the specification derives the budgets |
| `make check-loop-room` | the base's read loop with coupling counted twice keeps 149 ps for the ECO; the ECO stage waits for it |
| `make check-budgets`, `make check-budgets-eco` | every port group of the partitions spends less than its budget in flat timing (in the own checks) |
| `make bench-revision-mutants` | mutants in the REVISION logic of B0 under the bench |
| `make pictures` | the layout pictures, the top's spare map and clock tree, and the crossbar's congestion map in `doc/images` |
| `make clock-tree-picture` | the top's clock tree alone, from the build folder `CLOCK_PICTURE_BUILD` into `CLOCK_PICTURE` |
| `make model` | the Murphi models of the deskew start and the read loop, both revisions (outside CI) |

`build/` is a scratch folder. Each stage reruns when the content of its
inputs changes, and `THREADS` is among a layout's settings, so every make in
one build folder must give the same `THREADS`, or the layouts are made
again. The layouts repeat exactly at a fixed `THREADS`; the release run used
`THREADS=7`.

Runs are recorded in `runs/`, with the sign-off's figures of each run, its
commit and its verdict in `runs/signoff.csv`.
