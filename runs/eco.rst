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

The patch's first draft decoded the group bits from a copy of the mode. Its
synthesis estimated the path from that copy through the group conditions to
each sequencer's counter at -64.9 ps, and the ECO stage left it at -324 ps
after repair. The committed patch keeps the group bits themselves in
registers, and its synthesis meets the clock by 73 ps in the estimate. On it
the router's update reported::

   [INFO ECO-0020] Of 11919 inputs of registers, blocks and output ports 123 get another signal.
     227 gates of the new netlist come, 0 signals are mended by a few gates, 67 inputs of gates move.
   [INFO ECO-0023] Of 24546 cells 128 go and 326 come; 32 pins of cells that stay change nets;
     614 nets have other pins.

Right after the update the worst setup slack at the slow corner was -412 ps.
The repair of new cells (slews, then setup, then hold with routing between)
brought it to -96 ps, with the flow's barred cells barred from repair too.
What is left starts at ``map_error`` of the crossbar, which reaches ``read_control`` 786 ps into the cycle through the base's chain
of buffers across the die, and then passes the per-group OR and the
sequencer's next state, about 400 ps where the base's path had 250 ps. The
stage then failed on its cell bound:

::

   eco: cells: 489 added, 0 removed, 0 moved, 0 resized
   eco: final: setup -96.3 ps, hold 10.2 ps
   eco: FAIL 489 cells added or moved, over 300

A first run had put ``u_read_control.stall_flags[0]`` on the branch that
clocks the crossbar's clock pin, which the update took for a net of the same
clock, 180 ps ahead of the registers' leaves, and the top's clock skew rose
to 195 ps. The stage now hangs every new flip-flop on the nearest register
leaf of its clock.

With the bound lifted in a scratch run, the layout passed the sign-off's
``frozen``, ``equiv``, ``structure``, ``crossings``, ``design`` and ``size``
checks, and the project's scan shift (87 chains, longest 238), four-state,
cell mix and pin-order checks. The sign-off's timing on it gave::

   FAIL  slack        41 of 42 items passed, 112 s
           fail setup/func/SS: -0.081583 ns (at least 0), u_crossbar/map_error[0] to
           u_read_control.g_sequencer[4].u_sequencer.count[5]$_DFF_P_/D; 84 of 6563 endpoints miss

=========================  ==============  ================  ==================
figure                     base            stand-in ECO      ECO of the patch
=========================  ==============  ================  ==================
cells_added                                88                489
cells_moved                                0                 0
cells_resized                              0                 0
cells_removed                              0                 0
base cells left unloaded                   22                128
nets_rerouted                              372               2,311
flip-flops added                           18                21
longest top chain          212             229               232
setup, SS, func            +48.8 ps        +48.9 ps          -81.6 ps
hold, FF                   +6.6 ps         +6.7 ps           +9.9 ps
clock skew, top            16.2 ps         17.9 ps           19.2 ps
read loop, SS              +93.7 ps        +93.7 ps          +19.6 ps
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

The ECO of ``eco/rtl.patch`` misses the clock by 82 ps at the slow corner and
adds 489 cells against the specification's 300, so it has no whole sign-off
run yet. Both come from the patch's logic as the layout sees it. Of the 326
cells that the netlist update brings, about 60 are inverters by which it
takes signals of the other polarity, and repair adds the rest, 129 of them
buffers. The late ``map_error`` paths need the map error's group condition taken from a
register, or restructured, before the stage can close. The stage and its
sign-off configuration ran clean on the stand-in.
