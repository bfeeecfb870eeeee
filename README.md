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

**Release 1.3.1, commit e82b842, stays the released base. Release 1.4 is a
candidate at commit 404208c that signs off at every level but misses one
target of its plan.** Release 1.4 builds the clock trees for the hierarchy on
release 1.3's RTL: no partition is padded to a latency aim, the top's root
stands beside the `clk` port, the crossbar is fed by a designed chain, and
the SerDes inputs are held without the drivers that the constraints assume
(*Release notes*, release 1.4). The top's registers sit at a midway mean of
277.2 ps at SS in flat timing (release 1.3: 370.3 ps), the skews are 57.7 ps
across the hierarchy and 24.8 ps between the read loop's endpoints, and the
hand-off read-back's least margin is +15.3 ps (+2.2 ps). The slice's clock
group, however, draws 2.0 uW (0.1%) more than release 1.3's, where the plan
asks for no rise in any level. Two attempts to take it under were dropped
(*Open items*), so the candidate is not released.

The layout is signed off at a core period of 0.888 ns (1.125 GHz), and it
meets the 1.0625 GHz grade (0.941 ns) as it stands, since setup slack only
grows with the period, hold does not depend on it, and every port budget is
a time. The ECO revision (`make eco`) and metal step A1 (`make metal`, ten
spare gates and new M1 to M3 masks) are made on the same base; REVISION at
`0x07` reads `0x00` in the base, `0x01` in A1 and `0x10` in the ECO
revision. A whole sign-off of the candidate from a fresh clone beside the
locked files, with an empty build folder, at the release bars (`make
THREADS=7 signoff SIGNOFF_ARGS=--release`, then `make handoff`), gave:

| configuration | build | verdict |
|---|---|---|
| `signoff/lane_pair.toml` | all | SIGNOFF PASS |
| `signoff/reorder_crossbar.toml` | all | SIGNOFF PASS |
| `signoff/rx_pma.toml` | base (A0) | SIGNOFF PASS |
| `signoff/rx_pma_eco.toml` | ECO revision (B0) | SIGNOFF PASS |
| `signoff/rx_pma_a1.toml` | metal step A1 | SIGNOFF PASS |

`signoff/pending` is empty, `lock` compared the locked bench and limits, and
`record` compared every figure against `runs/signoff.csv` in each
configuration. The project's own checks of all three builds and the hand-off
read-back passed (*Runs*, release run). The run took 63 minutes and the
hand-off 23 seconds, and its final DEFs equal those of the development build
(SHA-256), from which the record and the figures below come. CI (`.ci/run`)
passed in a fresh clone with an empty HOME at commit 7f91c21 in 25 minutes;
the commits after it change records and documents only.

| grade | core clock | SerDes lanes | 1x800G throughput | run |
|---|---|---|---|---|
| 1.125 GHz | 0.888 ns | up to 112.5 Gb/s | 900.9 Gb/s | sign-off bench, `make bench-grades` |
| 1.0625 GHz | 0.941 ns | 106.25 Gb/s | 850.16 Gb/s | `make bench-grades` |

The bench is release 1.3.1's, locked. It catches all twelve planted faults at
both grades (`make bench-faults`), and a core that leaves reset one edge
early or late at every phase of the SerDes word cadence at both grades
(`make bench-release-sweep`, outside CI), on release 1.3.1's layouts.

Release 1.3.1 stands at commit e82b842, where all five configurations signed
off at the release bars with release 1.3's layouts. Release 1.3 stands at
commit 2423ef6, with the top SIGNOFF OPEN on the fault that release 1.3.1
closes. Releases 1.0, 1.1 and 1.2 stand at commits
b35eca2, 208a294 and 08f7dec and build from them (*Release notes*).

The base revision's RTL was frozen at commit 565a5bd, and release 1.4
changes no RTL. Two changes followed
the freeze: the crossbar's selects were factored, because its global route
at the specified 50% starting utilization overflowed on the frozen RTL
(*Runs*, crossbar routing), and, for release 1.3, the lock unit takes the
matching position as an OR over the positions instead of a priority chain,
cycle-exact and proven equal to release 1.2's form (`make
equiv-restructure`; *Runs*, faster speed grade). The ECO revision is the RTL
patch `eco/rtl.patch`, and A1 the patch `eco/metal.patch`, each applied by
make to a copy of the RTL.

## Targets and results

The figures are release 1.4's candidate, from the sign-off runs of its
layouts and the project's checks on them (commit 404208c), with release
1.3's beside them in brackets. Slack is setup at SS and hold at FF in func,
from the sign-off's `slack` check.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 0.888 ns (1.125 GHz) | setup slack at SS: slice +49.1 ps, crossbar +23.0 ps, top +136.9 ps, ECO +118.8 ps, A1 +136.9 ps (+45.2, +31.4, +94.8, +119.1, +94.8); the crossbar's and the ECO's losses are named in *Release notes* | sign-off `slack` |
| hold, SS and FF | not negative, and the top at least release 1.2's +7.6 ps | slice +11.2 ps, crossbar +9.2 ps, top +9.9 ps, ECO +8.6 ps, A1 +9.9 ps (+9.9, +10.8, +7.5, +8.5, +7.5) | sign-off `slack` |
| top's registers | midway mean at most 300 ps at SS, flat | 277.2 ps (370.3 ps) | `make check-flat-timing`, `scripts/clock_tree_levels.tcl` |
| partition views | no pad; insertion as the tree needs | slice 148.4 to 189.1 ps, crossbar 113.7 to 133.3 ps at SS (172.9 to 231.2, 155.2 to 174.7) | the views; *Runs*, the top's clock tree |
| clock skew across the hierarchy | at most 100 ps | 57.7 ps base and A1, 57.9 ps ECO (82.4, 86.5), flat | `make check-flat-timing` |
| skew between read-loop endpoints | at most 50 ps | 24.8 ps base and A1, 24.9 ps ECO (46.5, 46.1), flat | `make check-flat-timing` |
| hand-off read-back | at least +4.3 ps | +15.3 ps at `reg_wdata[3]`, +17.8 ps on the SerDes inputs (+2.2 ps); SerDes hold without drivers at least +7.8 ps | `make handoff`, the top's route stage |
| clock power | no rise in any level | **not met**: slice +2.0 uW (1,870.8 against 1,868.8 uW); crossbar -46.0 uW, top -81.7 uW, block -119.8 uW | `make power-trace-levels`, sign-off `power` |
| power, workload | not above release 1.3 | 190.8 mW base and A1, 190.9 mW ECO (191.8 mW) | sign-off `power` |
| uncertainty | 30 ps setup, 8 ps hold | in every mode's SDC | sign-off `sdc` |
| port budgets | SerDes in 380 ps, PCS out 420 ps, register port 5 ns, scan 444 ps in func | held in every build | sign-off `sdc`, `clocks`; hand-off read-back |
| partition budgets | derived from flat timing at 0.888 ns on the new base and its ECO | every port group spends less than its budget, base and ECO; nearest: the slices' status flags in the ECO, 654.6 of 700 ps | `make check-budgets`, `check-budgets-eco` |
| throughput, 1x800G | at least 900.8 Gb/s at 0.888 ns; 850 Gb/s at 0.941 ns | 900.9 Gb/s; 850.16 Gb/s | bench `+test=workload`, sign-off `goals`; `make bench-grades` |
| latency beyond FIFO residency | at most 14 cycles | at most 13 cycles | bench `+test=cadence` |
| resets at any time | pass at 0.888 ns | `+test=resets` and `reset_sweep` pass in every build | sign-off `bench` |
| REVISION at `0x07` | A0 `0x00`, A1 `0x01`, B0 `0x10`; writes ignored | read after each reset, during and after a mode write, and written, in every build | bench |
| flat setup and hold | not negative, and not below release 1.3 unless named | +74.7 ps / +9.5 ps in every build (+42.1 / +9.9); the 0.4 ps of hold is the crossbar's scan hop, named in *Release notes* | `make check-flat-timing`, `-eco` |
| read loop across slices | one cycle | +194.9 ps base and A1, +117.3 ps ECO (+194.9, +106.4), flat | `make check-flat-timing` |
| crosstalk, the project's own bound | coupling counted twice at SS, none at FF, no negative slack | setup +20.5 ps base and A1, +12.8 ps ECO (+5.2, +3.2); hold +6.1 ps base and A1, +6.4 ps ECO (+6.1); read loop +96.3 ps base, +26.0 ps ECO (+69.0, +3.2) | `make check-crosstalk`, `-eco`, `-metal` |
| ECO's room in the read loop | at least 71 ps in the base's bound, the ECO's measured cost | 96.3 ps | `make check-loop-room`, before the ECO stage |
| spare cells | about 1% of each level | slice 175, crossbar 287, top 100 with 8 spare flip-flops, all tied and placed | floorplan check |
| timing views, one corner each | every delay arc shorter at FF than TT, at TT than SS | all five sets of views pass | `make check-view-corners`, `-eco`, `-a1` |
| SLVT | at most 28% of cells | 5.2% of all placed cells (4.1%); slice 7.6%, crossbar 0.3%, top 2.1% | `make check-cell-mix` |
| outline and starting utilization | outline of release 1.2 held; slice 53%, crossbar 50% within 1.5 points | 299.1 x 149.0 um, 44,571 um2; slice 52.3%, crossbar 49.7% at the start, as in release 1.3 | floorplan check, `make check-cell-mix` |
| static IR drop | 3% in all: 0.8% per partition, 2.2% top | slice 0.31%, crossbar 0.20%, top 1.95%; sum 2.26% (2.27%) | sign-off `ir`, `make check-ir-sum` |
| scan | chains of at most 256 | 87 chains, all shift | `make check-scan-rx_pma` |
| ECO size | at most 300 cells added or moved in the top, none in a partition | 256 added, 14 moved (270; 286), 48 resized in place, 80 unused base cells removed, 100 spares kept | sign-off `frozen` of the ECO |
| A1 | spare cells and metal only | 0 cells added, removed, moved or resized; 23 nets rerouted; M1, V1, M2, V2, M3 changed | sign-off `frozen` of A1 (`base_layers`) |
| planted faults | each fails the bench, at both grades | 8 of 8 in the base RTL, 4 of 4 in REVISION of the ECO revision and A1 | sign-off `faults` |
| mutants of the sign-off's draw | 26 of 30 and 14 of 20 | top, ECO and A1 30 of 30 and 19 of 20 each, slice 28 of 30 and 20 of 20, crossbar 30 of 30, as in release 1.3.1 | sign-off `mutants` |
| cells | slice about 21,000, crossbar 24,000, top 10,000 | placed: slice 15,611, crossbar 24,486, top 9,069 own | sign-off `placement` |

Timing and power that rest on the SRAM's typical-only view are estimates.
`doc/images/rx_pma_spares.png` maps the top's spare cells, and
`doc/images/rx_pma_clock_tree.png` draws the top's routed clock tree of `clk`
with its root buffer and the designed delay chains at the crossbar's and the
slices' clock pins.

## Open items

Nothing stands in `signoff/pending`. The crosstalk bound is the project's own
check (`make check-crosstalk*`), since the sign-off has none and the router's
noise cures are off; all three builds pass it.

- **The slice's clock group is 2.0 uW over release 1.3's** (1,870.8 against
  1,868.8 uW), so release 1.4 is not released. The pad (4.9 uW) and 17.0 uW
  of the SRAM branches are gone, but the tree builder's tree on the slice's
  new placement has a second first-level buffer (12.1 uW) and its leaves
  draw 14.4 uW more. SRAM branches of BUFx2 brought the slice 30 uW under,
  but the top built on those views lost flat setup (+25.0 ps), the read
  loop's room for the ECO (57.7 ps) and the crosstalk bound's hold
  (-0.9 ps), and that layout was dropped. A root placed beside the pin
  before the tree, so that the tree builder builds its first level for it,
  left the slice's clock gates unbalanced (123 ps of skew) and was dropped at
  the tree step (*Runs*, the top's clock tree). Two of the three attempts
  that the plan allows are spent.
- The top's tree, and with it the read loop's room and the crosstalk bound,
  move with the top's synthesis and placement, which move with every change
  to a partition's views. The kept layout repeats exactly, but a change to a
  partition needs the top judged again.
- Figures of release 1.3 that got worse, each named in *Release notes*: the
  crossbar's setup (+23.0 against +31.4 ps, its re-derived `map_error`
  budget), the crossbar's hold (+9.2 against +10.8 ps) and flat hold (+9.5
  against +9.9 ps) on one scan hop, the ECO's setup (+118.8 against
  +119.1 ps) and the SLVT share (5.2% against 4.1%).
- The ECO revision adds or moves 270 cells of the 300 allowed; it also
  resizes 48 base cells in place.
- The REVISION mutants of B0 and A1 are the project's own draw; the
  sign-off's draw holds none there.
- The lock unit's restructuring is proven equal to release 1.2's by Yosys
  with the clock gate cell taken as a plain gate on both sides.
- Mutants that survive the sign-off's draw cannot be reached at the ports,
  by reasons that are argued and not proven: the SRAM's write enable during
  a restart (top and ECO), and in the slice the comparators' `window_ready`
  and the SRAM's read enable (*Testbench*, `tb/README.rst`, section
  Mutants).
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
  Every figure of the records of releases 1.3 to 1.4 names a commit of this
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
| `make check-loop-room` | the base's read loop with coupling counted twice keeps 71 ps for the ECO; the ECO stage waits for it |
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
