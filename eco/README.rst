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
