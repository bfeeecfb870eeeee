Integration notes
=================

``rx_pma`` is a hard macro of one port. The switch places 64 of them. This
page tells you what the chip needs to know to place, feed, clock and time it.

Outline and pins
----------------

The outline is recomputed from each synthesis and is written by the flow to
``build/rx_pma/sizes.mk``. At the present synthesis it is 302.5 x 151.2 um.
Every wide interface is on the south edge, in the order of the neighbors that
share the channel beside the macro, west to east: SerDes lanes 0 to 3, PCS
lanes 0 to 31 with ``pcs_valid[g]`` after lane ``4g+3``, then SerDes lanes 4 to
7, each bus in ascending bit order. The pins alternate between M5 and M7. The
clocks, the resets, the register port and the scan pins are on the north
edge.

The pin-order files are handed over with the macro, one for each level:

============================  ===============================================
file                          content
============================  ===============================================
``flow/pins/rx_pma.csv``      the top's pins, by edge, window and layer
``flow/pins/lane_pair.csv``   the slice's pins, for the top's own floorplan
``flow/pins/reorder_crossbar.csv``  the crossbar's pins
============================  ===============================================

Each row gives an edge, a window along it in um (from the west or south end,
and ``$width`` for the edge's length), the layers in turn, and the pins in the
order in which they are placed. The flow places pins from these files, and the
check ``make check-pin-order-rx_pma`` holds the layout to them.

Power
-----

The macro has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9
straps, 1.6 um wide on a 21.6 um pitch, over an M8 mesh of the same pitch. The
chip's grid must land on the M9 straps at least every 43.2 um along each
strap, alternating ``VDD`` and ``VSS`` as the straps do. Do not feed only the
strap ends: the static drop inside the macro is budgeted at 2.2% in the top
and 0.8% in each partition from feed points at that pitch. M8 and M9 carry no
signals.

Clocks and resets
-----------------

=============  ==============  =============================================
port           frequency       notes
=============  ==============  =============================================
``clk``        1.0625 GHz      core clock; the SerDes words arrive
                               already in it
``reg_clk``    100 MHz         register port, asynchronous to ``clk``
=============  ==============  =============================================

Both clocks run during reset, because every register but the reset
synchronizers resets synchronously. Hold ``rst_n`` low for at least 40 ns and
``reg_rst_n`` for at least 40 ns. Either may be released alone. In scan test,
``scan_mode`` holds both reset synchronizers inactive and ``scan_en`` shifts
the 87 chains at 10 ns.

Timing views
------------

``make handoff`` writes the GDS, LEF, Liberty at the slow, typical and fast
corners, netlist, SPEF and SDC of each level under ``build/handoff``. The
Liberty views are written one corner per session, from constraints without
the driving-cell lines, so that no view carries another corner's
clock-to-output delay. Port timing in the views counts from the mean clock
arrival at the port registers. The SerDes inputs need 380 ps of the cycle
outside the macro, and the PCS outputs 420 ps.

Figures that rest on the SRAM's typical-only timing view are estimates.
