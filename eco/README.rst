ECO revision
============

The ECO revision of ``rx_pma`` splits the deskew read enable by port group, so
that a FIFO that runs dry stops only its own group, and adds the sticky STALL
register. *Receive PMA lane demux and breakout gearbox*, section Revisions,
specifies it, and *Receive PMA interface*, section Registers, gives STALL. The
base revision's RTL and scripts stay as they are, so that make rebuilds its
database, and the ECO is made on that routed database.

RTL patch
---------

``rtl.patch`` is a unified diff against ``rtl/`` for ``patch -p1``. It changes
only the top's read control and register port, and the top's wires between
them. No partition, port or pin changes.

========================  ==============================================================
file                      change
========================  ==============================================================
``read_control.sv``       the group bits of the mode, one cycle after the core's copy,
                          each lane's fault (an error or a loss of lock), the group
                          conditions from ``port_groups``, and the eight stall flags
``port_groups.sv``        new: each lane's group conditions, from pairs and quads that
                          all lanes share
``start_sequencer.sv``    takes its group's conditions from ``read_control`` in place of
                          a mask and the vectors of all lanes, restarts on one fault
                          condition, and lets a map error act on its last gates only
``register_port.sv``      passes the stall flags and their clear
``config_crossing.sv``    takes the stall flags into the snapshot and clears them in the
                          snapshot's cycle
``register_file.sv``      STALL at ``0x06``, read from the snapshot and cleared on read
``rx_pma.sv``             the mode to ``read_control``, and the stall flags and their
                          clear between ``read_control`` and the register port
========================  ==============================================================

The package ``rx_pma_pkg`` stays as it is, because the partitions read it, so
STALL's address is defined in ``register_file.sv``.

The sequencer's behavior is that of *Group start* in both revisions. A lane
error and a loss of lock both restart the group, and in WAIT_LOCK a loss of
lock only keeps the sequencer there, so the two are taken as one condition. A
map error can only end RUNNING, or COUNT in its last cycle, so it is applied
after the other transitions and never reaches the count. The first change
saves one group condition, and the second keeps the late map error near the
registers.

The ECO's synthesis keeps ``port_groups`` as a module of its own
(``ECO_KEEP_MODULES`` in ``eco.mk``), so that the group conditions are not
folded into the sequencers' next-state logic. With the module kept, the
router's netlist update brings 221 cells, and 255 without it.
``read_control.sv`` reads ``port_groups.sv`` by an include, because the ECO
revision's list of sources names the frozen RTL's files only. If that list
gains the file, the include must go in the same change.

The patch also adds REVISION at ``0x07``, reading ``0x10``. Each bit comes
from ``revision_tie``, a kept wrapper around one tie cell, so that a later
metal step can change any bit. The wrapper's file is in the ECO revision's
list of sources, because the sign-off models the kit's cells only for listed
files.

The stage keeps every spare cell of the base: the ECO's netlist names them
with their ties (``eco/flow/scan_netlist.py``), the stage fails if the update
removes one, and ``eco/flow/frozen_except.py`` refuses a removed or moved
spare. Where sizing the new cells leaves setup short, the stage unlocks the
base cells on the late paths for one repair that swaps them for faster cells
of the same footprint, so that none of them counts as added or moved.
After its repair with coupling counted, the stage puts a repeater
(``ECO_HELD_REPEATER``) at the driver of each long net where a path that
misses ``ECO_COUPLED_MARGIN`` at SS with coupling counted twice leaves a held
driver: a partition's output pin or a held base gate of drive 1 or 2. The
driver stays as it is; the repeater drives the wire (*Runs*, crosstalk
bound).
After an ECO on a changed base, run ``make eco-frozen-except`` and commit the
ECO's settings.

``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl`` and applies the patch
there. It runs again when the content of ``rtl/`` or of the patch changes, and
the ECO's synthesis, layout and checks start from that copy. To change the
ECO, edit a copy of ``rtl/`` outside the repository and write the patch again
with ``diff -ruN a/rtl b/rtl``.

Size
----

The top was synthesized with the project's synthesis target, once on the
frozen RTL and once on the patched copy, each with the partitions' views of
the base's routed layouts:

=============  ===========  ===========  ==========
figure         base         ECO          difference
=============  ===========  ===========  ==========
cells          4,987        5,127        +140
flip-flops     2,180        2,201        +21
area           796.3 um2    820.3 um2    +24.0 um2
=============  ===========  ===========  ==========

The ECO's cells count the 69 of ``port_groups``. The 21 flip-flops are the
eight stall flags, the three group bits in ``read_control``, the eight bits of
the snapshot and the two registers of the clear. The physical ECO may add at
most 300 cells in the top, buffers included. What the stage added on the
rebuilt base, and its timing, are in *ECO on the routed top* in ``runs/``.

Checks
------

Verilator's lint (``--lint-only -Wall``) gives the patched RTL the same
warnings as the frozen RTL, and no new one. The ECO revision's bench, which
runs the base revision's model beside the ECO's and compares them cycle for
cycle while the mode stays 1x800G, passes all its runs in the sign-off run of
the ECO configuration. With the mode held at 1x800G and no clear of the stall
flags, Yosys's ``equiv_make``, ``equiv_simple -seq 5`` and ``equiv_induct -seq
5`` prove the patched ``read_control`` equivalent to the frozen one at every
output and register that the frozen one has (280 points). The sequencers'
``restart``, ``map_lost`` and ``state_next`` are left out of the matching by
name, because their meaning changed, and the registers behind them are proved.

Metal step A1
=============

A1 is a metal step of release 1.3.1's base and is not part of the build. The
mended base of release 1.5 is a new set of masks, so A1's patch, stage,
checks and sign-off settings (``metal.patch``, ``metal.mk``,
``rx_pma_a1.toml``, ``tools/metal.tcl``, ``designs/rx_pma_a1.json`` and the
planted faults in ``tests/cases/bench_faults_a1``) stay in the tree and run at
commit e82b842, where the Makefile includes ``metal.mk`` and the sign-off
settings stand in ``signoff/``.

A1 is metal step 1 of that base. It reads ``0x01`` at REVISION
(*Receive PMA interface*, section Registers) and is otherwise the base
revision in every cycle. ``metal.patch`` adds the REVISION case to the read
data of ``register_file.sv``, and ``make metal-rtl`` applies it to a copy of
``rtl/`` in ``build/metal/rtl``, as the ECO's patch is applied. That copy is
what A1's bench, synthesis and proofs read (``designs/rx_pma_a1.json``).

The layout is made on the base's routed top, taken as made, by ``make
metal``. The stage connects spare cells of the top and routes the nets whose
pins change, and adds, removes, moves and resizes no cell. Synthesis merges
the read data of bit 0 with the load condition of ``reg_rdata[0]``: the gate
that drives the register's D pin takes the read data in two shares, each in a
term with the load net, and no net carries the read data alone. The stage
traces that gate and ORs the match of ``0x07``, qualified by ``reg_write``
low, into the share that only the load terms take. Because the load net
already holds ``reg_write`` low and the load, this is ``read_data | match``
in the load branch, and reset, the clear when the request drops and the hold
stay those of the base. The eight address nets are taken behind their port
buffers and ``reg_write`` low from the inverter by which the read case takes
it. Ten spare gates do it:

==========================  ======  ====================================================================
net                         gate    function
==========================  ======  ====================================================================
``a1_zero_3_4``             NOR2    ``~a3 & ~a4``
``a1_zero_5_6``             NOR2    ``~a5 & ~a6``
``a1_zero_7``               INV     ``~a7``
``a1_not_match_0_1``        NAND2   ``~(a0 & a1)``
``a1_not_match_2_4``        NAND2   ``~(a2 & zero_3_4)``
``a1_not_match_5_7``        NAND2   ``~(zero_5_6 & zero_7)``
``a1_match_0_4``            NOR2    ``a0 & a1 & a2 & ~a3 & ~a4``
``a1_not_write_low_match``  NAND2   ``~(match_0_4 & ~reg_write)``
``a1_not_share``            INV     the share of the read data, inverted
``a1_share_a1``             OAI22   the new share, ``~(~share & (not_write_low_match + not_match_5_7))``
==========================  ======  ====================================================================

A NAND2 can stand in for an OAI22 and a NOR2 for an INV, with their other
inputs left on the tie cell. Two other forms stand behind the first: the same
with a spare inverter on the buffered ``reg_write``, and D itself loaded as
``D | (load & match)`` from the load net. Each gate is taken from the free
spare nearest its inputs. The changed nets are routed on M2 and M3 only
(``METAL_LAYERS`` in ``metal.mk``), but for a tapped net whose wires already
reach higher, which the router would otherwise route anew. The router may
still push a neighbouring net aside or lift a wire, so the stage tries up to
``METAL_ATTEMPTS`` assignments of each form, bars the spare group nearest each
net that changed too high or moved, and takes the first try that changes
nothing above M3 and moves no other net, or else the best.
``scripts/layer_changes.py`` compares the base's DEF with A1's layer by layer,
and the layers that it finds unchanged are frozen in A1's sign-off settings
(``signoff/rx_pma_a1.toml``). What the stage did on the present base is in
*Metal step A1 on the routed top* in ``runs/``.

A1's netlist for the proof, ``build/metal/synth.v``, is the patched RTL
synthesized as the base top is. ``make metal-checks`` runs the project's own
checks on A1's layout, and ``make test-layer-changes`` shows that the layer
comparison finds a moved wire and via and fails on a DEF that ends early.
