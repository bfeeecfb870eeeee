Hand-off
========

``make handoff`` was run for both revisions at commit 483dfe2, right after a
whole ``make signoff`` of the same checkout, which was a fresh clone with an
empty build folder and ``THREADS=7``. The base revision is the top as it
signed off in that run, and the ECO revision the ECO of ``eco/rtl.patch`` made
on it, which also signed off there with 282 cells added. Each revision's
folder holds its 14 files, and ``scripts/check_handoff.py`` read each back.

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

Both revisions pass, each with 2,097 pins, 2,123 pin shapes found in the GDS,
2,095 ports in the netlist and the LEF, 2,091 ports with a budget, and 1,032
SerDes and 808 PCS pins in order. The LEF and the GDS are both
299.052 x 149.04 um. The ECO revision's read-back ended with::

   hand-off: LEF size 299.052 x 149.04 um, GDS 299.052 x 149.040 um
   hand-off: slow: scan_out output setup: +65.9 ps (+-42.8) at scan_out[69], within its budget
   hand-off: fast: scan_in input hold: +11.9 ps (+-4.3) at scan_in[86], within its budget
   hand-off: passes

Every port group of both revisions meets its budget at every corner at the
midpoint itself, so no port needs the allowance of the spread. The worst
margins at the slow and fast corners, in ps, with half the insertion spread,
beside those of the earlier read-back on the layouts of commit 47a00d6, whose
crossbar was laid out at 43% and whose ECO missed setup:

======================  ==============  ==============  ==============  ==============
ports and check         base, 47a00d6   ECO, 47a00d6    base, 483dfe2   ECO, 483dfe2
======================  ==============  ==============  ==============  ==============
serdes_data setup, SS   +295.1 (30.4)   +296.4 (27.0)   +308.5 (42.8)   +310.5 (42.8)
serdes_data hold, FF    +12.9 (21.3)    +18.8 (20.7)    +17.0 (26.0)    +15.3 (26.0)
pcs_data setup, SS      +317.7 (30.4)   +327.0 (27.0)   +274.9 (42.8)   +267.7 (42.8)
pcs_data hold, FF       +47.8 (21.3)    +39.5 (20.7)    +42.7 (26.0)    +44.2 (26.0)
reg_wdata hold, FF      +12.1 (3.9)     +12.1 (3.9)     +16.7 (4.1)     +16.9 (4.3)
scan_in hold, FF        -3.9 (21.3)     +12.1 (3.9)     +12.1 (4.1)     +11.9 (4.3)
scan_out setup, SS      +106.3 (30.4)   +48.3 (27.0)    +99.5 (42.8)    +65.9 (42.8)
======================  ==============  ==============  ==============  ==============

The earlier base's ``scan_in[64]`` hold at FF, 3.9 ps short at the midpoint,
is gone: the least ``scan_in`` hold of both revisions is now the register
domain's ``scan_in[86]``. The spreads are wider, because the crossbar's
registers, now clocked about 40 ps later than the top's, give the most
insertion of ``clk`` (336 ps at SS against 310 ps before). The worst
``scan_out`` setup is the crossbar's chain 69, whose scan output the later
clock leaves with less of the half period.

The check was run once more on ``tests/cases/handoff_bad``, at the same
commit, by the script's own command outside ``make``. It failed, as it must,
with 10 faults over the five planted ones: a pin moved by a micron in the GDS,
a GDS label with no pin, a setup arc 624 ps over its budget, a Liberty pin
with no budget, and a swapped PCS pin order::

   hand-off: FAIL slow: serdes_data[0] input setup misses its budget by 624.0 ps
   hand-off: FAIL rx_pma_pcs_pins.csv departs from the LEF's south edge at row 0
   hand-off: FAIL 10 faults

Not compared
------------

The Liberty views were not timed against the layouts' own sign-off, and the
shift mode's constraints were not compared with the views, which model the
functional mode only. The three parasitics files of a revision are one
extraction, since the kit has one set of RC rules. Figures that rest on the
SRAM's typical-only timing view are estimates. ``make test-handoff-check``
itself was not run in the release checkout.
