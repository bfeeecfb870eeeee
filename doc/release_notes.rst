Release notes
=============

Release 1.0
-----------

Release 1.0 of the receive PMA lane demux and breakout gearbox holds two
revisions of the hard macro ``rx_pma``. Both share the outline, the pins, the
partitions, the power grid, the clock tree and the scan chains, so either can
stand in the same place of the chip.

=============  ==============================================================
revision       what it is
=============  ==============================================================
base           the design of *Receive PMA lane demux and breakout gearbox*,
               built from the RTL and flow of this release
ECO            the base revision's routed top with a functional change made
               on it by the scripted ECO stage (``make eco``)
=============  ==============================================================

Differences
~~~~~~~~~~~

================================  =========================  ===========================
behavior                          base                       ECO
================================  =========================  ===========================
read enable                       one for all 32 PCS lanes   one for each port group of
                                                             the mode
a FIFO that runs dry stalls       every lane                 the lanes of its group
restart on a lane's error         every lane                 the lanes of its group
stall flags                       none                       eight, in register STALL
                                                             (``0x06``)
behavior in 1x800G                as specified               cycle for cycle as the base
================================  =========================  ===========================

*Receive PMA lane demux and breakout gearbox*, section Revisions, specifies
the ECO revision, and *Receive PMA interface*, section Registers, gives
STALL. The ECO changes only the top's read control and register port. The
partitions' layouts, views and sign-off are the base revision's.

Sign-off
~~~~~~~~

A whole sign-off from a fresh clone with an empty build folder (``make
signoff``, then ``make handoff``) at the release commit gave these verdicts,
and the project's own checks of both revisions passed (*Runs*, release run):

=========================  ==========  =============  ===========  =========
configuration              verdict     setup at SS    hold at FF   IR drop
=========================  ==========  =============  ===========  =========
``lane_pair``              PASS        +25.5 ps       +10.6 ps     0.30%
``reorder_crossbar``       PASS        +33.8 ps       +8.2 ps      0.17%
``rx_pma``, base           PASS        +92.0 ps       +10.3 ps     1.88%
``rx_pma_eco``, ECO        PASS        +28.5 ps       +8.9 ps      1.88%
=========================  ==========  =============  ===========  =========

The ECO stage adds 282 cells in the top, moves and resizes none, and touches
no partition. Both revisions have the outline 299.1 x 149.0 um.

Known limitations
~~~~~~~~~~~~~~~~~

- The ECO revision's margins are thin: 282 of the 300 cells that the stage
  may add, +16.6 ps on the read loop in flat timing, and +8.9 ps of hold.
- The crossbar's clock is planned 40 ps late, to spare hold buffers at
  ``edge_out``, and the clock skew across the hierarchy is 80.4 ps of the
  100 ps allowed.
- The ECO leaves 92 base cells that its logic no longer uses in place,
  unloaded.
- The SRAM has a typical-only timing view, so the paths, power and drop
  through it are estimates.
- The three SPEF files of each hand-off hold one extraction, because the kit
  has one set of RC rules.
- The testbench cannot see the exact cycle in which a STALL set meets its
  clear, and a few mutants survive that the ports cannot reveal
  (*Testbench*, section Mutants).
