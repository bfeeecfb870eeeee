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

**Release 1.2, commit 08f7dec.** Release 1.2's base carries spare cells in
every level and is the base that goes to masks. Two builds are made from its
routed top: the ECO revision (`make eco`) and metal step A1 (`make metal`),
which connects ten spare gates with new M1 to M3 masks only. A read-only
register REVISION at `0x07` tells the three builds apart: `0x00` for the base,
`0x01` for A1, `0x10` for the ECO revision. A whole sign-off from a fresh
clone beside the locked files, with an empty build folder (`make signoff`,
then `make handoff`), gave SIGNOFF PASS for all five configurations, with
`lock`, `record` and `faults` comparing in each that has them; the project's
own checks of all three builds passed, crosstalk bound included, and the
hand-off read-back of all three builds passed (*Runs*, release run). It
repeated, with the same final DEFs, the release run at commit 6bb4830; commit
08f7dec adds the check that each timing view keeps its corner. The figures
below come from the whole sign-off runs of the layouts of commit c543123,
which `runs/signoff.csv` records and both release runs rebuilt bit for bit.
CI (`.ci/run`) passed in a fresh clone with an empty HOME at commit 9e45f5d;
later commits change records only.

| configuration | build | verdict |
|---|---|---|
| `signoff/lane_pair.toml` | all | SIGNOFF PASS |
| `signoff/reorder_crossbar.toml` | all | SIGNOFF PASS |
| `signoff/rx_pma.toml` | base (A0) | SIGNOFF PASS |
| `signoff/rx_pma_eco.toml` | ECO revision (B0) | SIGNOFF PASS |
| `signoff/rx_pma_a1.toml` | metal step A1 | SIGNOFF PASS |

Releases 1.0 and 1.1 stand at commits b35eca2 and 208a294 and build from them
(*Release notes*).

The base revision's RTL was frozen at commit 565a5bd. One change followed the
freeze: the crossbar's selects were factored, because its global route at the
specified 50% starting utilization overflowed on the frozen RTL (*Runs*,
crossbar routing). The ECO revision is the RTL patch `eco/rtl.patch`, and A1
the patch `eco/metal.patch`, each applied by make to a copy of the frozen RTL.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 0.941 ns (1.0625 GHz) | setup slack at SS: slice +12.2 ps, crossbar +37.3 ps, top +135.8 ps, ECO +92.9 ps, A1 +135.8 ps | sign-off `slack` |
| hold, SS and FF | not negative | slice +7.4 ps, crossbar +9.3 ps, top and A1 +7.6 ps, ECO +7.5 ps | sign-off `slack` |
| uncertainty | 30 ps setup, 8 ps hold | in every mode's SDC | sign-off `sdc` |
| port budgets | SerDes in 380 ps, PCS out 420 ps, register port 5 ns | held in every build | sign-off `sdc`, `clocks`; hand-off read-back |
| throughput, 1x800G | at least 850 Gb/s | 850.16 Gb/s | bench `+test=workload` |
| latency beyond FIFO residency | at most 14 cycles | at most 13 cycles | bench `+test=cadence` |
| skew 100 ns | absorbed | 118 words (111 ns) run clean | bench `+test=skew_limit` |
| REVISION at `0x07` | A0 `0x00`, A1 `0x01`, B0 `0x10`; writes ignored | read after each reset, during and after a mode write, and written, in every build | bench, `+test=resets`, `reset_sweep`, `mode_write` |
| clock skew across the hierarchy | at most 100 ps | 79.2 ps base and A1, 80.4 ps ECO, flat | `make check-flat-timing` |
| skew between read-loop endpoints | at most 50 ps | 42.3 ps base, 42.2 ps ECO, flat | `make check-flat-timing` |
| read loop across slices | one cycle | +211.0 ps base, +186.8 ps ECO, +210.6 ps A1, flat | `make check-flat-timing` |
| crosstalk, the project's own bound | coupling counted twice at SS, none at FF, no negative slack | setup +18.9 ps base and A1, +14.7 ps ECO; hold +3.3 ps and +2.5 ps; read loop +84.5 ps base, +84.3 ps A1, +39.0 ps ECO | `make check-crosstalk`, `check-crosstalk-eco`, `check-crosstalk-metal` |
| spare cells | about 1% of each level | slice 182, crossbar 287, top 100 with 8 spare flip-flops, all tied and placed | floorplan check |
| timing views, one corner each | every delay arc shorter at FF than TT, at TT than SS | all five sets of views pass; least step +13.1 ps, at the top's `reg_clk` insertion | `make check-view-corners`, `-eco`, `-a1` |
| SLVT | at most 28% of cells | within 28% in every build | `make check-cell-mix` |
| starting utilization | slice 53%, crossbar 50% | slice 53.3%, crossbar 49.8% | floorplan check |
| die area | at most 44,600 um2 | 299.1 x 149.0 um, 44,571 um2 | sign-off `goals` |
| static IR drop | 3% in all: 0.8% per partition, 2.2% top | slice 0.30%, crossbar 0.17%, top 1.87% in every build | sign-off `ir`, `make check-ir-sum` |
| scan | chains of at most 256 | 87 chains, all shift, spare flip-flops on none | `make check-scan-rx_pma` |
| ECO size | at most 300 cells added or moved in the top, none in a partition | 254 added, 0 moved, 1 resized, 55 unused base cells removed, 100 spares kept | sign-off `frozen` of the ECO |
| A1 | spare cells and metal only | 0 cells added, removed, moved or resized; 24 nets rerouted; M1, V1, M2, V2, M3 changed | sign-off `frozen` of A1 (`base_layers`) |
| planted faults | each fails the bench | 8 in the base RTL and 4 in REVISION of the ECO revision and A1, all caught by the sign-off's bench | sign-off `faults` of the top, the ECO revision and A1 |
| ECO in 1x800G | cycle for cycle as the base | identical | bench, every build |
| cells | slice about 21,000, crossbar 24,000, top 10,000 | placed: slice 16,409, crossbar 24,596, top 8,960 own | sign-off `placement` |
| power, workload | recorded | 182.5 mW, of which the top's own 9.3 mW | sign-off `power` |

Timing and power that rest on the SRAM's typical-only view are estimates.
`doc/images/rx_pma_spares.png` maps the top's spare cells.

## Open items

Nothing is pending: every configuration signs off and `signoff/pending` is
empty. The crosstalk bound is the project's own check (`make
check-crosstalk*`), since the sign-off has none and the router's noise cures
are off; all three builds pass it. The ECO revision passes it since commit
c543123, which puts 16 repeaters behind the held drivers of the paths that
missed it, the slices' lock outputs and held base gates (*Runs*, crosstalk
bound).

These limits and weaknesses remain, each within its bar:

- Margins traded for the spares' placement in release 1.2, each named in
  *Runs*, spare cells: the slice's setup at SS is +12.2 ps against +26.0 ps
  and its hold at FF +7.4 ps against +9.4 ps, and the top's hold +7.6 ps
  against +10.6 ps. The top's SerDes input paths end at capture registers
  whose clocks come 3.5 ps later against the mean clock arrival of the rebuilt
  tree (`make serdes-hold`); which leaf buffers moved was not broken down. The
  flat skews grew to 79.2 ps and 42.3 ps.
- The top's own clock power rose from 1.94 mW to 2.24 mW, with a larger tree
  for the partitions' heavier clock pins; the spare flip-flops draw 5.8 uW,
  and the spare gates leak 0.016 uW in a slice, 0.025 uW in the crossbar and
  0.007 uW in the top (`make spare-power`).
- The ECO revision's hold with coupling left out keeps +2.5 ps in the
  crosstalk bound, and its repeaters bring it to 254 cells of the 300 allowed.
- The crossbar's clock is planned 20 ps late, to spare delay cells at
  `edge_out`. The slices' trees set the insertion delay (225 ps at SS).
- Mutants that survive: slice 2 of 30 and 1 of 20 of the control draw,
  crossbar 0 of 30, top, ECO and A1 0 of 30 and 2 of 20 (*Testbench*,
  `tb/README.rst`, section Mutants). No mutant was drawn in the REVISION
  logic; four planted bench faults cover it, as `[[fault]]` entries of the sign-off.
- The slice places 16,409 cells against 21,000, because P = 25 is the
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
  history does not keep; their changes stand in commits 9d9d59f to 61bf030,
  and every figure of this page was made again on them.

## Using the repository

You need the machine's EDA installation: the sign-off command `signoff`, the
synthesizer, the router, the simulator and the equivalence checker named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator, KLayout and OpenROAD. `tools/` holds everything that
names a particular tool.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks of every level, the ECO revision and A1 (lock, design, bench, coverage, mutants), the slice through placement with its floorplan, constraint and equivalence checks, early sign-off runs of every level, and the hand-off read-back's bad case |
| `make place-LEVEL` | synthesis, floorplan, scan and placement of a level |
| `make signoff-layouts` | every level to GDS, partitions first |
| `make eco` | the ECO revision: the patched RTL's synthesis and its edit of the base's routed top |
| `make metal` | metal step A1: spare gates of the base's routed top connected by metal alone |
| `make signoff` | every level, the ECO and A1 again from nothing, `signoff run` on each, and the project's own checks of each build |
| `make own-checks`, `make eco-checks`, `make metal-checks` | scan shift, four-state simulation, flat timing, crosstalk bound, cell mix, pin order, IR sum and the timing views' corner order of each build |
| `make spare-power`, `make serdes-hold` | the spare cells' power by level from the sign-off runs, and the top's SerDes hold paths split into data delay and capture clock offset |
| `make bench-rx_pma_a1`, `make bench-faults` | the bench's twelve runs of a build in the simulator, and its planted faults |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the three builds of the top in `build/handoff`, read back against each other |
| `make pictures` | the layout pictures, the top's spare map and the crossbar's congestion map in `doc/images` |
| `make model` | the Murphi models of the deskew start and the read loop, both revisions (outside CI) |

`build/` is a scratch folder. Each stage reruns when the content of its
inputs changes. The layouts repeat exactly at a fixed `THREADS`; the release
run used `THREADS=7`.

Runs are recorded in `runs/`, with the sign-off's figures of each run, its
commit and its verdict in `runs/signoff.csv`.
