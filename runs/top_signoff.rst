Sign-off of the top
===================

The top was run whole five times on the routed partitions' views.

The first run failed ``structure`` on the sixteen upper bits of
``reg_wdata``, which no register reads, ``crossings`` on the register port's
handshake and words, which had no entries yet, and ``drc`` and ``lvs``
because the top's GDS held an older drawing of the slice:

::

   fail unread_input: 16 unread inputs not listed under [[allow]]: reg_wdata[16] ...
   fail unlisted/func: 103 crossings with no [[crossing]] entry
   fail gds/cells: 1 cells differ between the GDS and the database: lane_pair is not drawn as in its library

The upper write data bits were listed as unread with their reason, and the
crossings as a synchronized request and acknowledge with the configuration
and snapshot words that they qualify. The layouts were rebuilt in order,
partitions first.

The second and third runs passed every check but ``levels``, because a
partition's GDS had been streamed again after that partition's own run. Each
partition was run again on the GDS that the top uses. The fourth run passed
every check, and failed only on the pending row for ``levels`` that it had
closed. With the row removed, the fifth run gave SIGNOFF PASS.

====================  =============
figure                top, 5th run
====================  =============
setup slack, SS       +48.8 ps
hold slack            +6.6 ps
clock skew, own       16.2 ps
placed cells, own     18,121
power, workload       188.6 mW, partitions included
static IR drop        1.99%
outline               302.5 x 151.2 um
====================  =============

The flat timing across the hierarchy, from ``make check-flat-timing`` on the
same layouts, gave 39.2 ps of clock skew over 15,916 register clock pins,
34.7 ps between read-loop endpoints in different slices, and +96.7 ps on the
read loop. It failed on the top's scan ports in func mode, which the flat
script times from the ideal clock edge; that stays open.
