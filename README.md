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

**Release 1.3.1, commit e82b842.** Release 1.3.1 is a verification release
of release 1.3: the RTL, constraints, flow and layouts are release 1.3's, and
its final DEFs equal release 1.3's (SHA-256). The bench now probes every core
reset, so that it catches the planted fault that release 1.3's locked bench
missed at 0.888 ns, and better tests answer the survivors of release 1.3's
mutant draw (*Release notes*). The layout is signed off at a core period of
0.888 ns (1.125 GHz), and it meets the 1.0625 GHz grade (0.941 ns) as it
stands, since setup slack only grows with the period, hold does not depend on
it, and every port budget is a time. The ECO revision (`make eco`) and metal
step A1 (`make metal`, ten spare gates and new M1 to M3 masks) are made on
the same base; REVISION at `0x07` reads `0x00` in the base, `0x01` in A1 and
`0x10` in the ECO revision. A whole sign-off from a fresh clone beside the
locked files, with an empty build folder, at the release bars (`make
THREADS=7 signoff SIGNOFF_ARGS=--release`, then `make handoff`), gave:

| configuration | build | verdict |
|---|---|---|
| `signoff/lane_pair.toml` | all | SIGNOFF PASS |
| `signoff/reorder_crossbar.toml` | all | SIGNOFF PASS |
| `signoff/rx_pma.toml` | base (A0) | SIGNOFF PASS |
| `signoff/rx_pma_eco.toml` | ECO revision (B0) | SIGNOFF PASS |
| `signoff/rx_pma_a1.toml` | metal step A1 | SIGNOFF PASS |

`signoff/pending` is empty. The project's own checks of all three builds and
the hand-off read-back passed (*Runs*, release run). The layout figures below
are release 1.3's, from its release run at commit 2423ef6 and the project's
checks on the same layouts, which this run made again bit for bit. CI
(`.ci/run`) passed in a fresh clone with an empty HOME at commit 9b53693, in
25 minutes; the commits after it change records and documents only.

| grade | core clock | SerDes lanes | 1x800G throughput | run |
|---|---|---|---|---|
| 1.125 GHz | 0.888 ns | up to 112.5 Gb/s | 900.9 Gb/s | sign-off bench, `make bench-grades` |
| 1.0625 GHz | 0.941 ns | 106.25 Gb/s | 850.16 Gb/s | `make bench-grades` |

The bench catches all twelve planted faults at both grades (`make
bench-faults`), and a core that leaves reset one edge early or late at every
phase of the SerDes word cadence at both grades (`make bench-release-sweep`,
outside CI because of its ten minutes).

Release 1.3 stands at commit 2423ef6, with the top SIGNOFF OPEN on the fault
that this release closes. Releases 1.0, 1.1 and 1.2 stand at commits
b35eca2, 208a294 and 08f7dec and build from them (*Release notes*).

The base revision's RTL was frozen at commit 565a5bd. Two changes followed
the freeze: the crossbar's selects were factored, because its global route
at the specified 50% starting utilization overflowed on the frozen RTL
(*Runs*, crossbar routing), and, for release 1.3, the lock unit takes the
matching position as an OR over the positions instead of a priority chain,
cycle-exact and proven equal to release 1.2's form (`make
equiv-restructure`; *Runs*, faster speed grade). The ECO revision is the RTL
patch `eco/rtl.patch`, and A1 the patch `eco/metal.patch`, each applied by
make to a copy of the RTL.

## Targets and results

Slack is setup at SS and hold at FF in func, from the sign-off's `slack`
check; the figures of release 1.2 (at 0.941 ns) stand beside them where the
faster grade asked for more.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 0.888 ns (1.125 GHz) | setup slack at SS: slice +45.2 ps, crossbar +31.4 ps, top +94.8 ps, ECO +119.1 ps, A1 +94.8 ps (release 1.2 at 0.941 ns: +12.2, +37.3, +135.8, +92.9, +135.8) | sign-off `slack` |
| hold, SS and FF | not negative, and not below release 1.2 unless named | slice +9.9 ps, crossbar +10.8 ps, top +7.5 ps, ECO +8.5 ps, A1 +7.5 ps (release 1.2: +7.4, +9.3, +7.6, +7.5, +7.6); the top's 0.1 ps less is named in *Runs*, faster speed grade | sign-off `slack` |
| uncertainty | 30 ps setup, 8 ps hold | in every mode's SDC | sign-off `sdc` |
| port budgets | SerDes in 380 ps, PCS out 420 ps, register port 5 ns, scan 444 ps in func | held in every build | sign-off `sdc`, `clocks`; hand-off read-back |
| partition budgets | derived from flat timing at 0.888 ns | every port group spends less than its budget in flat timing, base and ECO; nearest: the slices' `lane_ready` in the ECO, 653.6 of 675 ps | `make port-budgets`, `port-budgets-eco` |
| throughput, 1x800G | at least 900.8 Gb/s at 0.888 ns; 850 Gb/s at 0.941 ns | 900.9 Gb/s; 850.16 Gb/s | bench `+test=workload`, sign-off `goals`; `make bench-grades` |
| latency beyond FIFO residency | at most 14 cycles | at most 13 cycles | bench `+test=cadence` |
| skew 100 ns | absorbed: 112.5 words at 1.125 GHz | 118 words (104.8 ns at 0.888 ns) run clean | bench `+test=skew_limit` |
| resets at any time | pass at 0.888 ns | `+test=resets` and `reset_sweep` pass in every build | sign-off `bench` |
| core reset release | the first word taken at the fourth edge | every core reset of every run probed; a release one edge early or late caught at all 32 cadence phases at both grades | bench, `make bench-release-sweep` |
| REVISION at `0x07` | A0 `0x00`, A1 `0x01`, B0 `0x10`; writes ignored | read after each reset, during and after a mode write, and written, in every build | bench, `+test=resets`, `reset_sweep`, `mode_write` |
| flat setup and hold | not negative | +42.1 ps / +9.9 ps base and A1, +42.1 ps / +8.7 ps ECO (release 1.2: +22.2 / +9.3) | `make check-flat-timing`, `-eco` |
| clock skew across the hierarchy | at most 100 ps | 82.4 ps base and A1, 86.5 ps ECO, flat | `make check-flat-timing` |
| skew between read-loop endpoints | at most 50 ps | 46.5 ps base and A1, 46.1 ps ECO, flat | `make check-flat-timing` |
| read loop across slices | one cycle | +194.9 ps base, +106.4 ps ECO, +194.5 ps A1, flat | `make check-flat-timing` |
| crosstalk, the project's own bound | coupling counted twice at SS, none at FF, no negative slack | setup +5.2 ps base and A1, +3.2 ps ECO; hold +6.1 ps in every build (release 1.2: +3.3 and +2.5); read loop +69.0 ps base, +68.7 ps A1, +3.2 ps ECO | `make check-crosstalk`, `check-crosstalk-eco`, `check-crosstalk-metal` |
| ECO's room in the read loop | at least 66 ps in the base's bound, the ECO's measured cost | 69.0 ps | `make check-loop-room`, before the ECO stage |
| spare cells | about 1% of each level | slice 175, crossbar 287, top 100 with 8 spare flip-flops, all tied and placed | floorplan check |
| timing views, one corner each | every delay arc shorter at FF than TT, at TT than SS | all five sets of views pass | `make check-view-corners`, `-eco`, `-a1` |
| SLVT | at most 28% of cells | 4.1% of all placed cells; slice 5.9%, crossbar 0.3%, top 2.1% | `make check-cell-mix` |
| outline and starting utilization | outline of release 1.2 held; slice 53%, crossbar 50% within 1.5 points | 299.1 x 149.0 um, 44,571 um2; slice 52.1%, crossbar 49.8% | floorplan check, sign-off `goals` |
| static IR drop | 3% in all: 0.8% per partition, 2.2% top | slice 0.31%, crossbar 0.17%, top 1.96% in every build | sign-off `ir`, `make check-ir-sum` |
| scan | chains of at most 256 | 87 chains, all shift, spare flip-flops on none | `make check-scan-rx_pma` |
| ECO size | at most 300 cells added or moved in the top, none in a partition | 276 added, 10 moved, 37 resized in place, 82 unused base cells removed, 100 spares kept | sign-off `frozen` of the ECO |
| A1 | spare cells and metal only | 0 cells added, removed, moved or resized; 24 nets rerouted; M1, V1, M2, V2, M3 changed | sign-off `frozen` of A1 (`base_layers`) |
| planted faults | each fails the bench, at both grades | 8 of 8 in the base RTL, 4 of 4 in REVISION of the ECO revision and A1, at 0.888 and 0.941 ns | sign-off `faults` of the top, the ECO revision and A1; `make bench-faults` |
| mutants of the sign-off's draw | 26 of 30 and 14 of 20 | top, ECO and A1 30 of 30 and 19 of 20 each (release 1.3: 29 and 18), slice 28 of 30 and 20 of 20 (28 and 17), crossbar 30 of 30 | sign-off `mutants` |
| REVISION mutants | caught, or listed | 26 of 26 caught (bench of release 1.3.1, commit 9b53693) | `make bench-revision-mutants` |
| ECO in 1x800G | cycle for cycle as the base | identical | bench, every build |
| cells | slice about 21,000, crossbar 24,000, top 10,000 | placed: slice 15,596, crossbar 24,439, top 9,062 own | sign-off `placement` |
| power, workload | recorded; about 6% over release 1.2 with the frequency | 191.8 mW, of which the top's own 9.6 mW (release 1.2: 182.5 mW) | sign-off `power` |

Timing and power that rest on the SRAM's typical-only view are estimates.
`doc/images/rx_pma_spares.png` maps the top's spare cells, and
`doc/images/rx_pma_clock_tree.png` draws the top's routed clock tree of `clk`
with its root buffer and the designed delay chains at the crossbar's and the
slices' clock pins.

## Open items

Nothing stands in `signoff/pending`, and every configuration signs off at
the release bars. The crosstalk bound is the project's own check (`make
check-crosstalk*`), since the sign-off has none and the router's noise cures
are off; all three builds pass it.

These limits and weaknesses remain, each within its bar:

- The crosstalk bound passes with little room: setup +5.2 ps in the base and
  A1 (the slices' lock unit, `offset[3]` to `offset[2]`, through its full
  adders) and +3.2 ps in the ECO revision (the read loop). The ECO's group
  conditions cost the loop 65.8 ps with coupling counted twice; the loop
  table now holds 66 ps back for them and the base keeps 69.0 ps, so 3 ps
  are left.
- The top's hold at FF is +7.5 ps, 0.1 ps under release 1.2's, on
  `u_pair_2`'s `lane_number` into the crossbar (*Runs*, faster speed grade).
  The hand-off read-back's least margin is +2.2 ps, the hold of
  `serdes_valid[6]` at FF without the input drivers that the constraints
  assume, counted from the midpoint of the view's insertion delay; with the
  drivers every SerDes input holds by at least +11.1 ps.
- The top's clock tree is deeper than in release 1.2: its registers sit
  89.5 ps later on average at SS in flat timing (370.3 against 280.8 ps,
  midway arrivals), because the tree builder balanced them against the
  slices, whose views give about 50 ps more insertion since the slice's clock
  root moved beside its pin and its latency aim added a BUFx2 in front of it
  (*Runs*, the top's clock tree in releases 1.2 and 1.3). The skews are
  82.4 ps across the hierarchy and 46.5 ps between the read loop's
  endpoints, within 100 and 50 ps. The fix is left to a later release.
- The ECO revision adds or moves 286 cells of the 300 allowed: 276 added and
  10 base cells moved by its legalization; it also resizes 37 base cells in
  place.
- The REVISION mutants of B0 and A1 are the project's own draw; the
  sign-off's draw holds none there.
- The lock unit's restructuring is proven equal to release 1.2's by Yosys
  with the clock gate cell taken as a plain gate on both sides.
- Mutants that survive the sign-off's draw cannot be reached at the ports,
  by reasons that are argued and not proven: the SRAM's write enable during
  a restart (top and ECO), and in the slice the comparators' `window_ready`
  and the SRAM's read enable (*Testbench*, `tb/README.rst`, section
  Mutants). An offset wrap at position 1 stuck at 0 is probably invisible
  too, since position 1 can only wrap at exactly 25.
- The bench's release probe overflows the gearboxes on purpose, with bursts
  beyond the SerDes cadence, and the paused resets rewrite the spacing twice
  to keep the model's lock units in step with the block's, because the
  handshake's reload cycle is not seen at the ports.
- The slice places 15,596 cells against 21,000, because P = 25 is the
  largest marker search.
- Timing, power and drop through the SRAMs rest on their typical-only view and
  are estimates. The sign-off's DRC ran on a sample of windows, and the kit has
  no LVS deck beyond tracing the metal to the cells' pins.
- The placed-netlist proof of the top turns the equivalence checker's control
  rule off, because the top has two clocks, so glitches on clocks and resets
  are not checked there.
- An edit of the top's `flow/rx_pma/config.mk` reruns the partitions' layouts
  too, since the outlines of all levels are sized in one step; the layouts
  come out the same.
- The records of release 1.2's trials name development commits that the
  history does not keep; their changes stand in commits 9d9d59f to 61bf030.
  Every figure of release 1.3's and 1.3.1's records names a commit of this
  history.

## Using the repository

You need the machine's EDA installation: the sign-off command `signoff`, the
synthesizer, the router, the simulator and the equivalence checker named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator, KLayout and OpenROAD. `tools/` holds everything that
names a particular tool.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks of every level, the ECO revision and A1 (lock, design, bench, coverage, mutants), the slice through placement with its floorplan, constraint and equivalence checks, early sign-off runs of every level, the workload at both speed grades, the lock unit's equivalence with release 1.2, and the bad cases of the hand-off read-back, the grades' throughput, the equivalence proof and the loop-room check |
| `make place-LEVEL` | synthesis, floorplan, scan and placement of a level |
| `make signoff-layouts` | every level to GDS, partitions first |
| `make eco` | the ECO revision: the patched RTL's synthesis and its edit of the base's routed top |
| `make metal` | metal step A1: spare gates of the base's routed top connected by metal alone |
| `make signoff` | every level, the ECO and A1 again from nothing, `signoff run` on each, and the project's own checks of each build |
| `make own-checks`, `make eco-checks`, `make metal-checks` | scan shift, four-state simulation, flat timing, crosstalk bound, cell mix, pin order, IR sum and the timing views' corner order of each build |
| `make power-trace`, `make power-trace-levels` | the top's clock and register power cell by cell, and every level's clock power by class with the block's totals, each on a build's sign-off power check (`POWER_BUILD`) and against an earlier build (`POWER_BEFORE`) |
| `make spare-power`, `make serdes-hold` | the spare cells' power by level from the sign-off runs, and the top's SerDes hold paths split into data delay and capture clock offset |
| `make bench-rx_pma_a1`, `make bench-faults` | the bench's twelve runs of a build in the simulator, and its twelve planted faults at both speed grades |
| `make bench-release-sweep` | the core reset's release moved over a whole word cadence at both grades, on the design and on a core released one edge early or late (about ten minutes, outside CI) |
| `make bench-survivors` | the hand-made cases of the mutants that survived release 1.3's draw, each failing its run at both grades (outside CI) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the three builds of the top in `build/handoff`, read back against each other |
| `make bench-grades` | the workload run at 0.888 ns and at 0.941 ns, each against its grade's throughput goal |
| `make equiv-restructure` | the RTL restructured for the faster grade proven equal to its release 1.2 form |
| `make port-budgets`, `make port-budgets-eco` | the partitions' port budgets as flat timing spends them, from which the specification derives the budgets |
| `make check-loop-room` | the base's read loop with coupling counted twice keeps 66 ps for the ECO; the ECO stage waits for it |
| `make bench-revision-mutants` | mutants in the REVISION logic of B0 and A1 under the bench |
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
