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
                          each lane's group conditions from pairs and quads shared by
                          all lanes, and the eight stall flags
``start_sequencer.sv``    takes its group's conditions from ``read_control`` in place of
                          a mask and the vectors of all lanes
``register_port.sv``      passes the stall flags and their clear
``config_crossing.sv``    takes the stall flags into the snapshot and clears them in the
                          snapshot's cycle
``register_file.sv``      STALL at ``0x06``, read from the snapshot and cleared on read
``rx_pma.sv``             the mode to ``read_control``, and the stall flags and their
                          clear between ``read_control`` and the register port
========================  ==============================================================

The package ``rx_pma_pkg`` stays as it is, because the partitions read it, so
STALL's address is defined in ``register_file.sv``.

``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl`` and applies the patch
there. It runs again when the content of ``rtl/`` or of the patch changes, and
the ECO's synthesis, layout and checks start from that copy. To change the
ECO, edit a copy of ``rtl/`` outside the repository and write the patch again
with ``diff -ruN a/rtl b/rtl``.

Size
----

The top was synthesized with the project's synthesis target, once on the
frozen RTL and once on the patched copy, each with the partitions' views of
the base's routed layouts (``make THREADS=3 synth-rx_pma``):

=============  ===========  ===========  ==========
figure         base         ECO          difference
=============  ===========  ===========  ==========
cells          4,987        5,124        +137
flip-flops     2,180        2,201        +21
area           796.3 um2    817.3 um2    +21.0 um2
=============  ===========  ===========  ==========

The 21 flip-flops are the eight stall flags, the three group bits in
``read_control``, the eight bits of the snapshot and the two registers of the
clear. The physical ECO may add at most 300 cells in the top, buffers
included, so the edit of the routed top has 163 cells left for buffers and
repair.

Timed at the slow corner on the synthesized netlists, without wires, the top's
part of the read loop from ``lane_ready`` to ``read_enable`` takes 175 ps in
three gates in the base and 161 ps in four gates in the ECO. Synthesis's own
estimate of the layout meets the clock with 73 ps to spare in the base and
59 ps in the ECO, whose latest path is a scan port of the crossbar in both.

Checks
------

Verilator's lint (``--lint-only -Wall``) gives the patched RTL the same
warnings as the frozen RTL, and no new one. With the mode held at 1x800G and
no clear of the stall flags, Yosys's ``equiv_make``, ``equiv_simple -seq 5``
and ``equiv_induct -seq 5`` prove the patched ``read_control`` equivalent to
the frozen one at every output that the frozen one has. The top's testbench,
built in Verilator on the patched RTL, passes ``+test=workload +seed=1`` and
``+test=errors +seed=7`` in 1x800G with the same log as on the frozen RTL. Its
breakout runs check the base revision's common read enable, so they fail on
the ECO revision until the testbench checks the ECO revision's groups. A short
simulation of ``read_control`` and the register port alone saw a dry FIFO stop
only its own group in 8x100G and 2x400G and all lanes in 1x800G, and STALL
return flag 5, 1 and 0 in those modes and clear on read. Neither the register
port's equivalence nor the ECO's sign-off has been run.
