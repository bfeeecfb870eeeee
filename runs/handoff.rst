Hand-off
========

``make handoff`` was run for both revisions on the layouts of commit 47a00d6:
the base top as it signed off, and the ECO of ``eco/rtl.patch`` made on it
with the stage's cell bound lifted, since that ECO does not yet meet the
bound or the clock (*Runs*, ECO on the routed top). Each revision's folder
holds 14 files, and ``scripts/check_handoff.py`` read each back.

What was compared
-----------------

=======================  ===============================================================
views                    comparison
=======================  ===============================================================
LEF and GDS              each LEF pin shape is a pin shape of the GDS on the same metal
                         (within 1 nm), each GDS pin label lies on its LEF pin, no label
                         lacks a pin, and the LEF's size is the GDS's extent
netlist and LEF          the netlist's port bits are the LEF's signal pins
Liberty and SDC          for each corner, each port's setup, hold and clock-to-output
                         arc, at the sharpest edges and the SDC's load, against the
                         functional SDC's budget and uncertainty
SPEF                     each corner's file names ``rx_pma``
pin-order files          the SerDes and PCS files list the LEF's south pins west to east
=======================  ===============================================================

The Liberty views count from the clock port and the SDC's budgets from the
mean clock arrival at the port registers, which the views do not give. The
check takes it as the midpoint of the least and most insertion delay that the
view gives, and fails a port only where it misses by more than half their
spread. Ports that the SDC holds constant (``scan_en``, ``scan_mode``) are
left out.

Results
-------

Both revisions pass: 2,097 pins, 2,123 pin shapes found in the GDS, 2,095
ports in the netlist and the LEF, 2,091 ports with a budget, and 1,032 SerDes
and 808 PCS pins in order. The worst margins at the slow and fast corners, in
ps, with half the insertion spread:

======================  ==================  ==================
ports and check         base                ECO
======================  ==================  ==================
serdes_data setup, SS   +295.1 (30.4)       +296.4 (27.0)
serdes_data hold, FF    +12.9 (21.3)        +18.8 (20.7)
pcs_data setup, SS      +317.7 (30.4)       +327.0 (27.0)
pcs_data hold, FF       +47.8 (21.3)        +39.5 (20.7)
reg_wdata hold, FF      +12.1 (3.9)         +12.1 (3.9)
scan_in hold, FF        -3.9 (21.3)         +12.1 (3.9)
scan_out setup, SS      +106.3 (30.4)       +48.3 (27.0)
======================  ==================  ==================

The base's ``scan_in[64]`` hold at FF is 3.9 ps short at the midpoint and
within the spread. The sign-off, which times the same port from the register
nearest the mean arrival, passed it.

The check failed, as it must, on ``tests/cases/handoff_bad`` (``make
test-handoff-check``): a pin moved by a micron in the GDS, a GDS label with no
pin, a setup arc 624 ps over its budget, a Liberty pin with no budget, and a
swapped PCS pin order were each reported.

Not compared
------------

The Liberty views were not timed against the layouts' own sign-off, and the
shift mode's constraints were not compared with the views, which model the
functional mode only. The three parasitics files of a revision are one
extraction, since the kit has one set of RC rules. The ECO's views describe a
layout that misses setup inside the macro by 82 ps at the slow corner.
