Receive PMA interface
=====================

This is what you see at the ports and registers of ``rx_pma``. The function
behind them is defined in *Receive PMA lane demux and breakout gearbox*.

Ports
-----

=================  ====  =====  ===========  =========================================
port               dir   width  clock        function
=================  ====  =====  ===========  =========================================
``clk``            in    1                   core clock, 1.0625 GHz
``rst_n``          in    1      async        core reset, low active
``serdes_data``    in    1024   ``clk``      SerDes lane ``s`` at bits ``128s+127`` to ``128s``
``serdes_valid``   in    8      ``clk``      one per SerDes lane
``pcs_data``       out   800    ``clk``      logical PCS lane ``n`` at bits ``25n+24`` to ``25n``
``pcs_valid``      out   8      ``clk``      bit ``b`` for logical lanes ``4b`` to ``4b+3``
``reg_clk``        in    1                   register port clock, 100 MHz
``reg_rst_n``      in    1      async        register port reset, low active
``reg_req``        in    1      ``reg_clk``  four-phase request
``reg_write``      in    1      ``reg_clk``  1 for a write, 0 for a read
``reg_addr``       in    8      ``reg_clk``  word address
``reg_wdata``      in    32     ``reg_clk``  write data
``reg_ack``        out   1      ``reg_clk``  four-phase acknowledge
``reg_rdata``      out   32     ``reg_clk``  read data, valid while ``reg_ack`` is high
``scan_en``        in    1                   scan shift enable
``scan_mode``      in    1                   scan mode, holds the reset synchronizers inactive
``scan_in``        in    87                  chain inputs
``scan_out``       out   87                  chain outputs
=================  ====  =====  ===========  =========================================

Scan chains 0 to 63 are the slices' (16 each, ``u_pair_0`` first), 64 to 75
the crossbar's, 76 to 85 the top's core domain and 86 the register domain.

SerDes input
------------

A word is taken from ``serdes_data`` in every cycle in which its
``serdes_valid`` bit is high. The valids of each lane must follow a cadence of
25 words in every 32 cycles, in which the lane's count of words after ``n``
cycles of traffic stays within one word of ``(25n + p)/32``. The phase ``p``
(0 to 31) is fixed for the lane, and the cadence may step any number of times
inside that bound. There is no backpressure. Input is ignored during a core
reset.

PCS output
----------

When ``pcs_valid[b]`` is high, logical lanes ``4b`` to ``4b+3`` carry their
next 25 bits, bit 0 first. All valids of a port group are equal. Markers are
passed on in the data, at bit 0 of the same word on every lane of the port
group. When ``pcs_valid[b]`` is low, those lanes' data is undefined. After a
core reset every ``pcs_valid`` is 0 until the group has locked and started.

Register port
-------------

The port uses a four-phase handshake in ``reg_clk``:

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. You drop ``reg_req``.
4. The block drops ``reg_ack``. You may raise the next request in the cycle
   after ``reg_ack`` is seen low.

An access takes about ten register cycles, because it waits for a whole
crossing handshake into the core domain that starts after the request. After a
write is acknowledged, the core uses the new value, unless a core reset fell
between the core's copy and the acknowledge; the copy is then reloaded within
one more handshake. A read returns status taken after the request was seen.

While either domain is in reset, ``reg_ack`` stays low and no access is
accepted. A request raised during a reset, or held across one before its
acknowledge, is accepted once both domains have left reset, and is answered
after the first handshake that follows. A request that was acknowledged before
the reset is not carried out again: ``reg_ack`` stays low until you drop it.
``reg_rdata`` is 0 when ``reg_ack`` is low.

The core holds the values of MODE and SPACE within 20 register cycles of the
end of either reset, or of the later one when both resets overlap.

Registers
~~~~~~~~~

============  ========  ===================  ======  ===================================================
address       name      bits                 access  function
============  ========  ===================  ======  ===================================================
``0x00``      MODE      1:0                  RW      breakout mode, 0 = 1x800G, 1 = 2x400G, 2 = 4x200G, 3 = 8x100G; reset 0
``0x01``      SPACE     15:0                 RW      marker spacing ``S`` in words; a write below 256 stores 256; reset 16384
``0x02``      LOCK      31:0                 RO      lock of physical PCS lane ``i`` in bit ``i``
``0x03``      GROUP     7:0                  RO      bit ``s`` is 1 while the start sequencer of SerDes lane ``s`` is in RUNNING
``0x04``      ERROR     31:0                 RC      sticky errors of SerDes lane ``s``: bit ``s`` gearbox overflow, ``8+s`` FIFO overflow, ``16+s`` pair error, ``24+s`` loss of lock in RUNNING
``0x05``      MAP       7:0                  RC      sticky lane map error of the block of logical lanes ``4b`` to ``4b+3``
``0x06``      STALL     7:0                  RC      ECO revision only: sticky stall flag of port group ``g`` in bit ``g``; reset 0
``0x07``      REVISION  7:0                  RO      bits 7:4 the base layers, bits 3:0 the metal step; see below
============  ========  ===================  ======  ===================================================

Unused bits and other addresses read 0, and writes to them and to read-only
registers are ignored and acknowledged.

RC registers are sticky and cleared on read. A read returns the flags as
they stood when the core took the snapshot, and clears exactly the bits that it
returned, in that same core cycle. A flag set in that cycle stays set and is
returned by the next read, so no event is lost and none is reported twice.
ERROR, MAP and STALL are cleared by ``rst_n`` and not by ``reg_rst_n``. A
write to an RC register is ignored and acknowledged, and clears nothing.

Bit ``24+s`` of ERROR is set when a PCS lane of SerDes lane ``s`` is out of
lock in a core cycle in which the start sequencer of lane ``s`` is in RUNNING.
A lane that loses lock at the edge at which another lane's restart takes the
group out of RUNNING is therefore not counted.

STALL exists in the ECO revision only, and the base revision reads it as 0.
In the ECO revision the read enable is split by port group, so a FIFO that
runs dry stops only the ``pcs_valid`` bits of its own group. Bit ``g`` of
STALL is set when port group ``g`` of the current mode is running and a read
is withheld because a FIFO of the group is not ready:

=========  ================================  ===========
mode       port group ``g``                  bits in use
=========  ================================  ===========
1x800G     SerDes lanes 0 to 7               0
2x400G     SerDes lanes ``4g`` to ``4g+3``   1:0
4x200G     SerDes lanes ``2g`` and ``2g+1``  3:0
8x100G     SerDes lane ``g``                 7:0
=========  ================================  ===========

The set condition is checked in every core cycle, so a stall of one cycle is
kept. Every start of a group sets its bit, because the group runs before its
FIFOs hold their first row. A bit that sets again after a read that follows
the start reports a FIFO that ran dry. A mode write leaves the bits as they
are, so a bit set before it keeps the group number of the old mode.
*Receive PMA lane demux and breakout gearbox*, section Revisions, gives the
exact rule.

REVISION tells software which build of the block it talks to. Bits 7:4 name
the base layers (0 for the base revision's layout, 1 for the ECO revision's)
and bits 3:0 the metal step on those layers. REVISION is read-only like every
register without a write function: a write to ``0x07`` is ignored and
acknowledged, and its ``reg_rdata`` is 0 as for every write.

=====================  =======================  =================
build                  REVISION at ``0x07``     STALL at ``0x06``
=====================  =======================  =================
base revision (A0)     ``0x00``                 0
ECO revision (B0)      ``0x10``                 stall flags
=====================  =======================  =================

The base revision has no REVISION logic, and ``0x07`` reads 0 there as every
unused address does. REVISION does not depend on any reset, mode or core
state, so every read of ``0x07`` returns the build's value, the first access
after either reset included. In the ECO revision each of the eight bits is
driven by a tie cell of its own, so that a later metal step can change any bit
by metal alone.

When requests meet
~~~~~~~~~~~~~~~~~~

==========================================  ===============================================
case                                        outcome
==========================================  ===============================================
sticky flag set in the core cycle that      the set wins; the flag reads 1 at the next read
clears it by a read
mode write while a group is deskewing       the groups whose configuration changes restart;
                                            ``pcs_valid`` of those groups is low before
                                            ``reg_ack`` rises and stays low until they
                                            start again
mode write while the groups run             the rows read before the restart leave with
                                            ``pcs_valid`` high in the old mode's lane
                                            order; ``pcs_valid`` then stays low until
                                            the groups start again
write of the value already held             no restart
mode write while STALL bits are set         the bits stay set, each with the group
(ECO revision)                              number of the mode in which it was set
spacing write                               every lock unit goes to HUNT, every group restarts
access during ``reg_rst_n``                 not accepted; ``reg_ack`` stays low
access during ``rst_n``                     held; answered after the core has left reset
access in the first cycle after             accepted, answered after one handshake
either reset ends
request held after its ``reg_ack`` across   not carried out again; ``reg_ack`` falls with
either reset                                the reset and stays low until the request
                                            falls, and the next request is served as usual
request dropped before its ``reg_ack``      given up without ``reg_ack``; a write or a
                                            read's clear that a handshake already carried
                                            to the core takes effect
``rst_n`` alone                             the core's copy reloads from the registers; a
                                            register value that differs from the default
                                            restarts the groups
``reg_rst_n`` alone                         the registers return to their defaults, which
                                            the next handshake pushes to the core; a change
                                            restarts the groups
both resets together                        both domains at their defaults; no access until
                                            both have ended
==========================================  ===============================================
