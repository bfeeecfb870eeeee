Metal step A1 on the routed top
===============================

The commits that this record names for its trials belong to release 1.2's
development history, which was not kept: their changes stand in commits
9d9d59f to 61bf030, on which the release 1.2 layouts were built again.

``make metal`` makes A1 on the base's routed top by connecting ten spare
gates and routing the nets whose pins change (*ECO revision*, section Metal
step A1, in ``eco/README.rst``). The base's masks are taken as made, so no
cell is added, removed, moved or resized, and every layer that the change
leaves alone is frozen in A1's sign-off settings.

The record below comes from the base built from nothing with ``make
THREADS=7 signoff-layouts`` at commit bef4b79, which holds the spare cells and
the slice's shorter SRAM clock branches, and from ``make metal`` at commit
0636072. Run twice on this base, the stage gave the same layout both times.

Read data of bit 0
------------------

Synthesis merges the read data of ``reg_rdata[0]`` with its load condition.
The register's D pin is driven by one AO332 gate::

   metal: register: u_register_port.u_register_file.reg_rdata\[0\]$_SDFFE_PP0P_, D from _08058_ (AO332x1_ASAP7_75t_R)
   metal: load condition: _05265_, from _08042_
   metal: read data share: _05280_ into C2

The gate takes the read data in two shares, ``_05269_`` on A2 and A3 and
``_05280_`` on C2, each in a term with the load net ``_05265_``, which holds
``reg_write`` low, the handshake's load and both resets. The third term holds
the register. No net carries ``read_data[0]`` alone, so the stage ORs the
match of ``0x07`` and ``reg_write`` low into ``_05280_``. Because both shares
are taken only beside the load net, this loads ``read_data[0] | match`` and
leaves reset, the clear and the hold as they are. The sign-off's ``equiv``
and ``rtl`` checks prove it against the patched RTL (below).

Layers and tries
----------------

The changed nets are held to M2 and M3. The router refuses M1 to M2, which
lies outside the design's routing layers::

   [ERROR LPN-0243] -layers has to lie within the layers of set_routing_layers

With M2 alone the first try pushed 17 other nets aside and changed every
layer up to M6. With M2 and M3 the router still changes a higher layer where
a tapped net already has wires there, and may push a neighbour aside, so the
stage tries assignments of spares in trials and takes the best:

================================  ===========  ============  ======  =============
base and form                     try          layers        nets    pushed aside
================================  ===========  ============  ======  =============
spares base, load-qualified D     1            M1 to M5      27      3
spares base, load-qualified D     2            M1 to M3      25      1
spares base, load-qualified D     3 (taken)    M1 to M3      24      0
merged base, share                1 (taken)    M1 to M3      24      0
================================  ===========  ============  ======  =============

The first base is the spares branch alone (commit 657ba5a). There a single
assignment, before the stage tried several, changed M1 to M4: one group's tie
net had an M4 jog that went when the net was routed again, and a neighbour was
lifted to M4. Gates whose tie net reaches above M3 now cost 100 um more in the
choice. On the merged base the load net ``_05265_`` has an M4 jog of its own,
so all eight tries of the load-qualified D changed M4 or more. The stage now
takes the share form first, with ``reg_write`` low from the read case's own
inverter ``_05263_``, and its first try changed M1 to M3 only.

Result
------

The spares taken, their roles and places (centres, in um)::

   spare_g5_nor2   zero_3_4             156.92 146.21
   spare_g1_nor2   zero_5_6             157.25 142.69
   spare_g5_inv    zero_7               157.36 146.21
   spare_g6_nand2  not_match_0_1        148.99 146.21
   spare_g5_nand2  not_match_2_4        157.63 146.21
   spare_g1_nand2  not_match_5_7        157.84 142.69
   spare_g6_nor2   match_0_4            148.50 146.21
   spare_g0_nand2  not_write_low_match  147.64 142.16
   spare_g1_inv    not_share            156.38 142.43
   spare_g1_oai22  share_a1             156.92 142.43

All ten come from four groups in the north channel, beside the register port.
The layer comparison of the base's and A1's final DEFs
(``scripts/layer_changes.py``)::

   layers changed: M1 V1 M2 V2 M3
   layers unchanged: V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
   nets rerouted: 24

The 24 nets are the ten new ones, the eight address nets, ``reg_write`` low,
the share ``_05280_`` and the tie nets of groups 0, 1, 5 and 6. No other net
was routed again. A1 thus needs new masks for M1, V1, M2, V2 and M3 only.

=====================================  ==============  ==============
figure                                 base            A1
=====================================  ==============  ==============
setup at SS, func (final report)       +104.8 ps       +104.7 ps
setup at SS, shift (final report)      +606.6 ps       +606.5 ps
hold at FF, func and shift             +11.1 ps        +11.1 ps
placed cells                           8,851           8,851
cells added, removed, moved, resized                   0, 0, 0, 0
nets rerouted                                          24
routing, antenna and wiring faults     0               0, 0, 0
=====================================  ==============  ==============

The new paths, in the stage's own timing with both corners loaded::

   metal: new paths: setup 652.2 ps, from u_register_port.u_config_crossing.snapshot_group[0]$_DFFE_PP_/QN to u_register_port.u_register_file.reg_rdata[0]$_SDFFE_PP0P_/D
   metal: address decode: setup 4660.1 ps, from reg_addr[3] to u_register_port.u_register_file.reg_rdata[0]$_SDFFE_PP0P_/D
   metal: new paths: hold 32.5 ps, from reg_addr[7] to u_register_port.u_register_file.reg_rdata[0]$_SDFFE_PP0P_/D
   metal: address decode: hold 58.9 ps, from reg_addr[1] to u_register_port.u_register_file.reg_rdata[0]$_SDFFE_PP0P_/D

The worst setup through the new gates is the snapshot's crossing into the
register clock, under its 941 ps bound. The final reports moved by 0.1 ps at
most in either mode.

Sign-off and own checks
-----------------------

``signoff run signoff/rx_pma_a1.toml --only frozen,equiv,rtl,structure -j 4``::

   PASS  structure    7 of 7 items passed, 31 s
   PASS  frozen       20 of 20 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 36 s
   PASS  rtl          6 of 6 items passed, 37 s
   SIGNOFF PARTIAL rx_pma_a1 (not signed off): 4 passed

``frozen`` found 0 changes in the base layers, ports, pins, pin order, outline,
clock tree and each of the 14 frozen layers, with cells_added, cells_removed,
cells_resized and cells_moved at 0 and nets_rerouted at 24. ``equiv`` and
``rtl`` proved 2,186 registers and 841 outputs against A1's synthesized
netlist and its patched RTL, with ``scan_en`` at 0.

``make metal-checks``, with the base's own checks on the same layouts beside
them:

==========================  ===============================  ===============================
check                       A1                               base
==========================  ===============================  ===============================
scan shift                  87 chains, longest 212           not run
four-state, RTL             passes                           not run
four-state, netlist         passes                           not run
flat timing                 fails: skew 103.8 ps, read loop  fails: the same figures
                            endpoints 57.8 ps apart
crosstalk bound             fails: setup -40.4 ps, hold      fails: the same figures
                            -5.4 ps, in the crossbar
SLVT and utilization        passes, 4.7% overall             not run
pin order                   passes                           not run
sum of IR drops             fails: no sign-off reports       not run
hand-off read-back          passes, least margin +3.9 ps     not run
==========================  ===============================  ===============================

Flat timing and the crosstalk bound fail on the base too, with the same
figures, and A1 changes no clock cell or wire above M3. The skew comes with
the slice's shorter SRAM clock branches of the merged base, and the crosstalk
bound stands open in the pending list.

Not checked
-----------

The bench, gate-level simulation, power, IR drop, DRC, LVS and slack were not
run on A1. The sign-off's ``ir`` check, tried alone, stopped at its workload
run: the bench runs A1 as revision 2, and it treats every revision other than
0 as the ECO revision, so it expects the stall flags::

   error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL 2 failed checks, first: STALL bit 0 reads 0 after its event

A1's sign-off cannot pass until the bench knows revision 2. The sum of IR
drops needs whole sign-off runs of both partitions and of A1.

Release 1.2 layouts
-------------------

On the release 1.2 base of commit 61bf030 the stage took the share form at
its first try, with the same layers and net count. A1's whole sign-off run
gave SIGNOFF PASS, and its own checks (``make metal-checks``) passed:

==============================  =================  =================
figure                          base (A0)          A1
==============================  =================  =================
sign-off verdict                PASS               PASS
setup at SS                     +135.8 ps          +135.8 ps
hold at FF                      +7.6 ps            +7.6 ps
placed cells                    8,960              8,960
cells added, removed, moved,    -                  0, 0, 0, 0
resized
nets_rerouted                   -                  24
layers changed                  -                  M1, V1, M2, V2, M3
new paths, setup (stage)        -                  +640.8 ps
new paths, hold (stage)         -                  +35.4 ps
flat setup / hold               +22.2 / +9.3 ps    +22.2 / +9.3 ps
crosstalk bound, setup / hold   +18.9 / +3.3 ps    +18.9 / +3.3 ps
==============================  =================  =================

The new paths' figures are the stage's own timing on its extraction; the
worst runs from the core-clock snapshot of LOCK into ``reg_rdata[0]`` (a
crossing bounded to one core period) and the address decode keeps
+4,660.3 ps of the register clock's budget. A1 therefore needs new masks for
M1, V1, M2, V2 and M3 only; V3 to M9, V9 and the pad layer are the base's.

Release 1.3 layouts
-------------------

On release 1.3's base (first release run, commit e403411) the stage took the
share form at its third try (on release 1.2's base, at its first)::

   metal: try share 3: layers M1 V1 M2 V2 M3, 24 nets routed again, 0 pushed aside, offending
   metal: passes: no cell added, removed, moved or resized

A1's whole sign-off gave SIGNOFF PASS, with setup at SS +94.8 ps and hold at
FF +7.5 ps, as the base's, 24 nets rerouted and no cell added, removed,
moved or resized. The layer comparison of the base's and A1's final DEFs
(``build/metal/final/layers.txt``) changes M1, V1, M2, V2 and M3 only; V3 to
M9 are the base's. The crosstalk bound passes with setup +5.2 ps, hold
+6.1 ps and the read loop +68.7 ps.
