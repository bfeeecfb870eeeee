# Albacete-PMA: receive PMA lane demux and breakout gearbox

Albacete-PMA is the receive PMA lane demux and breakout gearbox of one
800GbE switch port, in ASAP7 at 1.0625 GHz. It takes eight SerDes lanes of
128-bit words, turns each into 100-bit words, deals them onto 32 PCS lanes of
25 bits, locks each lane to its alignment marker, removes up to 100 ns of
lane-to-lane skew in sixteen two-port 128x64 SRAMs, and reorders the lanes for
1x800G, 2x400G, 4x200G or 8x100G. It is built as a top (`rx_pma`) with four
lane-pair slices (`lane_pair`) and one reorder crossbar (`reorder_crossbar`).

![Routed top: four slices and the crossbar in one row](doc/images/rx_pma.png)

The function, timing and floorplan are in *Receive PMA lane demux and
breakout gearbox* (`doc/specification.rst`), the ports and registers in
*Receive PMA interface* (`doc/interface.rst`), the hand-off in *Integration
notes* (`doc/integration.rst`), and the plan's review in *Design review*
(`doc/design_review.rst`).

## Status

**Every level signs off (SIGNOFF PASS)**: the slice, the crossbar and the
top, at commit 565a5bd's RTL and layouts, in runs recorded in
`runs/signoff.csv`. Two of the project's own targets stay open (below), and
the functional ECO is not built yet, so neither is its sign-off, and the
hand-off of both revisions is not done.

RTL freeze is declared at commit 565a5bd, the RTL that every level signed off
on. From there an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The outline that the utilization targets
give is 302.5 x 151.2 um (45,731 um2).

Figures below come from the sign-off runs recorded in `runs/signoff.csv` and
`runs/`: the slice, the crossbar and the top on the layouts of commit 565a5bd, and the project's own checks on the same layouts.
`make signoff` has not yet been run from a clean checkout; these runs were
made on the incremental build.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 0.941 ns (1.0625 GHz) | setup slack at SS: slice +25.6 ps, crossbar +18.2 ps, top +48.8 ps | sign-off `slack` |
| hold, SS and FF | not negative | slice +10.2 ps, crossbar +10.2 ps, top +6.6 ps | sign-off `slack` |
| uncertainty | 30 ps setup, 8 ps hold | in every mode's SDC | sign-off `sdc` |
| port budgets | SerDes in 380 ps, PCS out 420 ps, register port 5 ns | held | sign-off `sdc`, `clocks` |
| throughput, 1x800G | at least 850 Gb/s | 850.16 Gb/s | bench `+test=workload` |
| latency beyond FIFO residency | at most 14 cycles | at most 13 cycles | bench `+test=cadence` |
| skew 100 ns | absorbed | 118 words (111 ns) run clean | bench `+test=skew_limit` |
| clock skew across the hierarchy | at most 100 ps | 39.2 ps flat | `make check-flat-timing` |
| skew between read-loop endpoints | at most 50 ps | 34.7 ps flat | `make check-flat-timing` |
| read loop across slices | one cycle | +96.7 ps worst, flat | `make check-flat-timing` |
| SLVT | at most 28% of cells | 5.0% overall | `make check-cell-mix` |
| starting utilization | slice 53%, crossbar 50% | slice 53.3%, **crossbar 42.8%** | floorplan check |
| top channels | at most 12 um | 11.88 um widest | floorplan check |
| static IR drop | 3% in all: 0.8% per partition, 2.2% top | slice 0.39%, crossbar 0.19%, top 1.99%; slice plus top 2.39% | sign-off `ir`, `make check-ir-sum` |
| scan | chains of at most 256 | 87 chains, longest 238, all shift | `make check-scan-rx_pma` |
| cells | slice about 21,000, crossbar 24,000, top 10,000 | placed: slice 16,050, crossbar 23,705, top 18,121 own | sign-off `placement` |
| outline | about 2:1 | 302.5 x 151.2 um | sign-off `placement` |

Timing and power that rest on the SRAM's typical-only view are estimates.

## Open items

- Crossbar starting utilization: 42.8% against 50%. At 50% the crossbar
  asked for 90% of M2 to M6 and left 111,702 router violations (*Runs*,
  crossbar routing).
- Flat timing fails on the top's scan ports in func mode (setup -251 ps,
  hold -257 ps), because the flat script times port delays from the ideal
  clock edge and not from the mean arrival that the sign-off uses. The
  register-to-register paths pass.
- Mutants: the slice's control draw left a survivor in the lock unit
  (`realigned_valid` stuck at 1 in the search condition), the top's another
  (`!hunting` stuck at 1 in the check condition), and the general draw
  passes by one mutant. The bench does not yet catch a core reset
  synchronizer whose first stage is left unreset.
- RTL freeze, the functional ECO with its own sign-off, and the hand-off of
  both revisions.

Every open item of the sign-off also stands in `signoff/pending`.

## Using the repository

You need the machine's EDA installation: the sign-off command `signoff`, the
synthesizer, the router, the simulator and the equivalence checker named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator, KLayout and OpenROAD. `tools/` holds everything that
names a particular tool.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks of every level (lock, design, bench, coverage, mutants), the slice through placement with its floorplan, constraint and equivalence checks, and early sign-off runs of every level |
| `make place-LEVEL` | synthesis, floorplan, scan and placement of a level |
| `make signoff-layouts` | every level to GDS, partitions first |
| `make signoff` | every level again from nothing, `signoff run` on each level, and the project's own checks |
| `make own-checks` | scan shift, four-state simulation, flat timing, cell mix, pin order, IR sum |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff` |
| `make model` | the Murphi models of the deskew start and the read loop (outside CI) |

`build/` is a scratch folder. Each stage reruns when the content of its
inputs changes.

Runs are recorded in `runs/`.
