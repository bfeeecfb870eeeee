# Albacete-PMA: receive PMA lane demux and breakout gearbox

Albacete-PMA is the receive PMA lane demux and breakout gearbox of one
800GbE switch port, in ASAP7 at 1.0625 GHz. It takes eight SerDes lanes of
128-bit words, turns each into 100-bit words, deals them onto 32 PCS lanes of
25 bits, locks each lane to its alignment marker, removes up to 100 ns of
lane-to-lane skew in sixteen two-port 128x64 SRAMs, and reorders the lanes for
1x800G, 2x400G, 4x200G or 8x100G. It is built as a top (`rx_pma`) with four
lane-pair slices (`lane_pair`) and one reorder crossbar (`reorder_crossbar`).

![Routed top: four slices and the crossbar in one row, with the data wires to the crossbar in the channels beside it](doc/images/rx_pma.png)

The function, timing and floorplan are in *Receive PMA lane demux and
breakout gearbox* (`doc/specification.rst`), the ports and registers in
*Receive PMA interface* (`doc/interface.rst`), the hand-off in *Integration
notes* (`doc/integration.rst`), the two revisions and their limitations in
*Release notes* (`doc/release_notes.rst`), and the plan's review in *Design
review* (`doc/design_review.rst`).

## Status

**Release 1.1, commit 208a294.** Release 1.1 recovers the top's own
cells and their power; the RTL, bench, model, outline, pins and port budgets
are those of release 1.0. A whole sign-off from a fresh clone beside the
locked files, with an empty build folder (`make signoff`, then `make
handoff`), gave SIGNOFF PASS for the slice, the crossbar, the top and the ECO
revision, with `lock` comparing in each, and the project's own checks of both
revisions and the hand-off read-back passed (*Runs*, release run). Every
figure below comes from that run unless the row names another; the run
rebuilt the layouts of commit ef88a32, whose figures `runs/signoff.csv`
records.

| configuration | revision | verdict |
|---|---|---|
| `signoff/lane_pair.toml` | both | SIGNOFF PASS |
| `signoff/reorder_crossbar.toml` | both | SIGNOFF PASS |
| `signoff/rx_pma.toml` | base | SIGNOFF PASS |
| `signoff/rx_pma_eco.toml` | ECO | SIGNOFF PASS |

Release 1.0 stands at commit b35eca2 and builds from it (*Release notes*).

The base revision's RTL was frozen at commit 565a5bd. One change followed the
freeze: the crossbar's selects were factored, because its global route at the
specified 50% starting utilization overflowed on the frozen RTL (*Runs*,
crossbar routing). The ECO revision is the RTL patch `eco/rtl.patch` made on
the base's routed top by `make eco`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 0.941 ns (1.0625 GHz) | setup slack at SS: slice +26.0 ps, crossbar +32.1 ps, top +131.2 ps, ECO +42.6 ps | sign-off `slack` |
| hold, SS and FF | not negative | slice +9.4 ps, crossbar +8.7 ps, top +10.6 ps, ECO +9.8 ps | sign-off `slack` |
| uncertainty | 30 ps setup, 8 ps hold | in every mode's SDC | sign-off `sdc` |
| port budgets | SerDes in 380 ps, PCS out 420 ps, register port 5 ns | held in both revisions | sign-off `sdc`, `clocks`; hand-off read-back |
| throughput, 1x800G | at least 850 Gb/s | 850.16 Gb/s | bench `+test=workload` |
| latency beyond FIFO residency | at most 14 cycles | at most 13 cycles | bench `+test=cadence` |
| skew 100 ns | absorbed | 118 words (111 ns) run clean | bench `+test=skew_limit` |
| clock skew across the hierarchy | at most 100 ps | 72.8 ps base, 73.2 ps ECO, flat (80.4 ps in release 1.0) | `make check-flat-timing` |
| skew between read-loop endpoints | at most 50 ps | 28.9 ps base, 29.3 ps ECO, flat | `make check-flat-timing` |
| read loop across slices | one cycle | +170.2 ps base, +104.7 ps ECO, flat (+178.2 ps and +16.6 ps in release 1.0) | `make check-flat-timing` |
| SLVT | at most 28% of cells | 5.0% overall, 5.1% with the ECO revision | `make check-cell-mix` |
| starting utilization | slice 53%, crossbar 50% | slice 53.3%, crossbar 49.8% | floorplan check |
| die area | at most 44,600 um2 | 299.1 x 149.0 um, 44,571 um2 | sign-off `goals` |
| top channels | at most 12 um | 11.88 um widest | floorplan check |
| static IR drop | 3% in all: 0.8% per partition, 2.2% top | slice 0.30%, crossbar 0.16%, top 1.87% in both revisions; slice plus top 2.17% | sign-off `ir`, `make check-ir-sum` |
| scan | chains of at most 256 | 87 chains, all shift; longest 212 in the base top, 232 in the ECO's, 171 in a slice, 180 in the crossbar | `make check-scan-rx_pma`, `make check-scan-rx_pma_eco` |
| ECO size | at most 300 cells added or moved in the top, none in a partition | 237 added, 0 moved, 0 resized, 82 unused base cells removed | sign-off `frozen` of the ECO |
| ECO in 1x800G | cycle for cycle as the base | identical | bench, both revisions |
| cells | slice about 21,000, crossbar 24,000, top 10,000 | placed: slice 16,173, crossbar 24,527, top 8,828 own (15,730 in release 1.0) | sign-off `placement` |
| power, workload | recorded | 182.5 mW, of which the top's own 8.9 mW (11.8 mW in release 1.0) | sign-off `power` |

Timing and power that rest on the SRAM's typical-only view are estimates.

## Open items

Nothing of the sign-off is open, and `signoff/pending` is empty. These
limits and weaknesses remain, each within its bar:

- Margins traded in release 1.1, each named in *Runs*, the top's own cells:
  the slice's hold at FF is +9.4 ps against +10.6 ps, and the crossbar's
  setup at SS +32.1 ps against +33.8 ps, after their rebuild with the delay
  cells. The top's own clock power rose from 1.91 mW to 1.94 mW.
- The crossbar's clock is planned 20 ps late (40 ps in release 1.0), part of
  the 72.8 ps of clock skew across the hierarchy, timed flat, against a limit
  of 100 ps (80.4 ps in release 1.0).
- The flat read loop of the base keeps +170.2 ps against +178.2 ps in
  release 1.0, and the ECO's flat setup +12.4 ps against +14.7 ps (*Runs*, the
  top's own cells, section Margins).
- The slices' trees set the insertion delay (225 ps at SS), whose derates
  cost each SerDes input about 19 ps of hold at FF; each bit takes one delay
  cell for it.
- Mutants that survive: slice 2 of 30 and 1 of 20 of the control draw,
  crossbar 0 of 30, top 0 of 30 and 2 of 20, ECO revision 1 of 30 and 2 of
  20 (*Testbench*, `tb/README.rst`, section Mutants). Some of them cannot be caught at the ports under the
  specification. The bench cannot see the exact cycle in which a STALL set
  meets its clear.
- The slice places 16,173 cells against 21,000, because P = 25 is the
  largest marker search.
- Timing, power and drop through the SRAMs rest on their typical-only view and
  are estimates. The sign-off's DRC ran on a sample of windows, and the kit has
  no LVS deck beyond tracing the metal to the cells' pins.
- The planted faults of the bench (`tests/cases/bench_faults/`,
  `tb/run_faults.sh`) are run by hand, not as `[[fault]]` entries of the
  sign-off.
- An edit of the top's `flow/rx_pma/config.mk` reruns the partitions' layouts
  too, since the outlines of all levels are sized in one step; the layouts
  come out the same.

## Using the repository

You need the machine's EDA installation: the sign-off command `signoff`, the
synthesizer, the router, the simulator and the equivalence checker named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator, KLayout and OpenROAD. `tools/` holds everything that
names a particular tool.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks of every level and of the ECO revision (lock, design, bench, coverage, mutants), the slice through placement with its floorplan, constraint and equivalence checks, early sign-off runs of every level, and the hand-off read-back's bad case |
| `make place-LEVEL` | synthesis, floorplan, scan and placement of a level |
| `make signoff-layouts` | every level to GDS, partitions first |
| `make eco` | the ECO revision: the patched RTL's synthesis and its edit of the base's routed top |
| `make signoff` | every level and the ECO again from nothing, `signoff run` on each, and the project's own checks of both revisions |
| `make own-checks`, `make eco-checks` | scan shift, four-state simulation, flat timing, cell mix, pin order and IR sum of the base and the ECO revision |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions of the top in `build/handoff`, read back against each other |
| `make pictures` | the layout pictures and the crossbar's congestion map in `doc/images` |
| `make model` | the Murphi models of the deskew start and the read loop, both revisions (outside CI) |

`build/` is a scratch folder. Each stage reruns when the content of its
inputs changes. The layouts repeat exactly at a fixed `THREADS`; the release
run used `THREADS=7`.

Runs are recorded in `runs/`, with the sign-off's figures of each run, its
commit and its verdict in `runs/signoff.csv`.
