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

**Release 1.0, commit b35eca2.** Both revisions are built, signed off
and handed off from committed files. A whole sign-off from a fresh clone with
an empty build folder (`make signoff`, then `make handoff`) gave SIGNOFF PASS
for the slice, the crossbar, the top and the ECO revision, and the project's
own checks passed for both revisions (*Runs*, release run). Every figure
below comes from that run unless the row names another.

| configuration | revision | verdict |
|---|---|---|
| `signoff/lane_pair.toml` | both | SIGNOFF PASS |
| `signoff/reorder_crossbar.toml` | both | SIGNOFF PASS |
| `signoff/rx_pma.toml` | base | SIGNOFF PASS |
| `signoff/rx_pma_eco.toml` | ECO | SIGNOFF PASS |

The release run's clone had no copy of the locked limits beside it, so its
`lock` check had nothing to compare. `signoff run --only lock` of each
configuration in the development checkout, at the same content, passed.

The base revision's RTL was frozen at commit 565a5bd. One change followed the
freeze: the crossbar's selects were factored, because its global route at the
specified 50% starting utilization overflowed on the frozen RTL (*Runs*,
crossbar routing). The ECO revision is the RTL patch `eco/rtl.patch` made on
the base's routed top by `make eco`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 0.941 ns (1.0625 GHz) | setup slack at SS: slice +25.5 ps, crossbar +33.8 ps, top +92.0 ps, ECO +28.5 ps | sign-off `slack` |
| hold, SS and FF | not negative | slice +10.6 ps, crossbar +8.2 ps, top +10.3 ps, ECO +8.9 ps | sign-off `slack` |
| uncertainty | 30 ps setup, 8 ps hold | in every mode's SDC | sign-off `sdc` |
| port budgets | SerDes in 380 ps, PCS out 420 ps, register port 5 ns | held in both revisions | sign-off `sdc`, `clocks`; hand-off read-back |
| throughput, 1x800G | at least 850 Gb/s | 850.16 Gb/s | bench `+test=workload` |
| latency beyond FIFO residency | at most 14 cycles | at most 13 cycles | bench `+test=cadence` |
| skew 100 ns | absorbed | 118 words (111 ns) run clean | bench `+test=skew_limit` |
| clock skew across the hierarchy | at most 100 ps | 80.4 ps flat, both revisions | `make check-flat-timing` |
| skew between read-loop endpoints | at most 50 ps | 29.8 ps base, 29.6 ps ECO, flat | `make check-flat-timing` |
| read loop across slices | one cycle | +178.2 ps base, +16.6 ps ECO, flat | `make check-flat-timing` |
| SLVT | at most 28% of cells | 3.3% overall, both revisions | `make check-cell-mix` |
| starting utilization | slice 53%, crossbar 50% | slice 53.3%, crossbar 49.8% | floorplan check |
| die area | at most 44,600 um2 | 299.1 x 149.0 um, 44,571 um2 | sign-off `goals` |
| top channels | at most 12 um | 11.88 um widest | floorplan check |
| static IR drop | 3% in all: 0.8% per partition, 2.2% top | slice 0.30%, crossbar 0.17%, top 1.88% in both revisions; slice plus top 2.17% | sign-off `ir`, `make check-ir-sum` |
| scan | chains of at most 256 | 87 chains, all shift; longest 212 in the base top, 232 in the ECO's, 171 in a slice, 180 in the crossbar | `make check-scan-rx_pma`, `make check-scan-rx_pma_eco` |
| ECO size | at most 300 cells added or moved in the top, none in a partition | 282 added, 0 moved, 0 resized | sign-off `frozen` of the ECO |
| ECO in 1x800G | cycle for cycle as the base | identical | bench, both revisions |
| cells | slice about 21,000, crossbar 24,000, top 10,000 | placed: slice 16,332, crossbar 24,230, top 15,730 own | sign-off `placement` |

Timing and power that rest on the SRAM's typical-only view are estimates.

## Open items

Nothing of the sign-off is open, and `signoff/pending` is empty. These
limits and weaknesses remain, each within its bar:

- Margins that are thin: the ECO stage adds 282 of its 300 cells, the ECO's
  flat read loop has +16.6 ps, and the top's planned 40 ps lag of the
  crossbar's clock spends 80.4 of the 100 ps of clock skew across the
  hierarchy.
- Mutants that survive: slice 2 of 30 and 1 of 20 of the control draw,
  top 0 of 30 and 2 of 20, ECO revision 0 of 30 and 1 of 20, crossbar 0 of 30
  (*Testbench*, `tb/README.rst`, section Mutants). Four of them cannot be
  caught at the ports under the specification, and one needs a marker timed
  into the three windows after a slip, which no run makes. The bench cannot
  see the exact cycle in which a STALL set meets its clear.
- The top's cells: 15,730 placed against the estimate of 10,000, of which
  about 3,900 are hold buffers, most of them at `edge_in` (*Runs*, the top's
  own cells). The slice places 16,332 against 21,000, because P = 25 is the
  largest marker search.
- The ECO leaves 92 base cells that its logic no longer uses in place,
  unloaded, so that no base cell moves.
- Timing, power and drop through the SRAMs rest on their typical-only view and
  are estimates. The sign-off's DRC ran on a sample of windows, and the kit has
  no LVS deck beyond tracing the metal to the cells' pins.
- The planted faults of the bench (`tests/cases/bench_faults/`,
  `tb/run_faults.sh`) are run by hand, not as `[[fault]]` entries of the
  sign-off.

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
