ECO on the routed top
=====================

The ECO stage (``make eco``) was built and run on the routed top of the base
revision at commit 47a00d6, the layouts that signed off, first with a
stand-in patch and then with ``eco/rtl.patch``. Both runs used the same
script and the same partitions' views.

The stage synthesizes the patched RTL as the base top is, swaps its
flip-flops for scan flip-flops and threads them into the base's chains, and
has the router's netlist update take the routed database to that netlist.
Every cell of the base is locked, the fill is taken out and put back around
the new cells, and only the nets whose pins change are routed again. Base
cells that the new netlist no longer uses stay in place with their outputs
unloaded, so that no cell of the base moves or goes. New flip-flops join
existing leaves of the clock tree, and no clock cell is added.

Stand-in patch
--------------

The stand-in added eight sticky flags in ``read_control``, read back at
``0x06`` through the register port's snapshot, which is the STALL register
without the port groups. The stage placed and routed it in under a minute
with no routing or antenna violation, and every new cell stood in the north
channel. A whole sign-off run of the ECO configuration on that layout gave:

::

   PASS  frozen       7 of 7 items passed, 58 s
           note: clock_tree: frozen.except allows 18 changes
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  slack        42 of 42 items passed, 379 s
   PASS  ir           2 of 2 items passed, 560 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rx_pma_eco: run once with --record, and commit it
   SIGNOFF FAIL rx_pma_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

Every check but ``record`` passed, and ``record`` failed only because the
figures of a first run of a configuration have no row to be held to yet. The
stand-in's scan shift (87 chains, longest 238), four-state runs of its RTL and
netlist, cell mix, pin order and flat timing ran on the same layout. Flat
timing failed on the top's scan ports in func mode exactly as the base did
then (setup -251.0 ps, hold -257.1 ps), with the read loop at +95.4 ps and
40.5 ps of skew across the hierarchy.

RTL patch
---------

With ``eco/rtl.patch`` the router's update reported::

   [INFO ECO-0020] Of 11915 inputs of registers, blocks and output ports 122 get another signal.
     213 gates of the new netlist come, 0 signals are mended by a few gates, 86 inputs of gates move.
   [INFO ECO-0023] Of 24546 cells 127 go and 315 come; 36 pins of cells that stay change nets;
     623 nets have other pins.

Right after the update the worst setup slack at the slow corner was
-856 ps, from ``u_read_control.group_mode[1]`` through the decode of the group
bits, the group conditions and each sequencer's next state, 15 levels with an
``INVx1`` driving 11 loads. The synthesis of the patched RTL had already
estimated that path at -64.9 ps before any wire. The repair of new cells
(slews, then setup, then hold with routing between) brought it to -324 ps,
now led by ``map_error`` from the crossbar, which reaches ``read_control``
through the base's 430 ps of buffers and then passes 14 levels of the new
group logic, where the base's path had 250 ps. The stage then failed on its
cell bound:

::

   eco: cells: 481 added, 0 removed, 0 moved, 0 resized
   eco: final: setup -324.0 ps, hold 10.1 ps
   eco: FAIL 481 cells added or moved, over 300

The first run of the patch also put ``u_read_control.stall_flags[0]`` on the
branch that clocks the crossbar's clock pin, which the update took for a net
of the same clock, 180 ps ahead of the registers' leaves, and the top's clock
skew rose to 195 ps. The stage now hangs every new flip-flop on the nearest
register leaf of its clock, and the skew came back to 17.6 ps.

With the bound lifted in a scratch run, the layout passed the sign-off's
``frozen``, ``equiv``, ``structure``, ``crossings`` and ``design`` checks,
and the project's scan shift (87 chains, longest 238), four-state and
pin-order checks. The sign-off's timing on it gave::

   FAIL  slack        41 of 42 items passed, 96 s
           fail setup/func/SS: -0.30541 ns (at least 0), u_crossbar/map_error[0] to
           u_read_control.g_sequencer[3].u_sequencer.count[1]$_DFF_P_/D; 90 of 6561 endpoints miss

=========================  ==============  ================  ==================
figure                     base            stand-in ECO      ECO of the patch
=========================  ==============  ================  ==================
cells_added                                88                481
cells_moved                                0                 0
cells_resized                              0                 0
cells_removed                              0                 0
base cells left unloaded                   22                127
nets_rerouted                              372               2,483
flip-flops added                           18                20
longest top chain          212             229               231
setup, SS, func            +48.8 ps        +48.9 ps          -305.4 ps
hold, FF                   +6.6 ps         +6.7 ps           +9.6 ps
clock skew, top            16.2 ps         17.9 ps           19.3 ps
read loop, SS              +93.7 ps        +93.7 ps          -72.6 ps
static IR drop, top        1.99%           1.99%             1.99%
power, workload            188.6 mW        188.6 mW          not run
=========================  ==============  ================  ==================

Setup, hold, skew and IR are the sign-off's figures (the base's fifth run,
the stand-in's whole run, and a run of ``slack``, ``clocks`` and ``ir`` on
the patch's layout). The read-loop figures come from the final reports of the
flow and the stage, and the cell counts from the sign-off's ``frozen``
check.

Open
----

The ECO of ``eco/rtl.patch`` does not meet the clock and adds 486 cells
against the specification's 300, so it has no whole sign-off run yet. Both come
from the patch's logic: 315 cells come in with the netlist update alone, 72
of them inverters by which the update takes signals of the other polarity,
and the deepest paths are already 65 ps short in synthesis. The patch needs
the mode's group bits and the group error and map error conditions
restructured or registered before the stage can close. The stage itself and
its sign-off configuration ran clean on the stand-in.
