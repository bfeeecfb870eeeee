Receive PMA lane demux and breakout gearbox
============================================

The block receives the eight SerDes lanes of one 800GbE switch port and hands
the RS-FEC neighbor 32 PCS lanes of 25 bits in logical order. Each SerDes lane
delivers 128-bit words with a valid, already in the core clock and without
backpressure. A gearbox per SerDes lane turns them into 100-bit words, a bit
demux deals each 100-bit word onto four PCS lanes, a lock unit per PCS lane
finds the alignment marker and realigns its lane, deskew FIFOs remove up to
100 ns of lane-to-lane skew, and a 32 x 32 crossbar puts the lanes in logical
order for the breakout mode. Configuration and status go through a
request/acknowledge register port in its own clock.

The block is built as a top level, ``rx_pma``, with five hardened partitions:
four lane-pair slices (``lane_pair``, instances ``u_pair_0`` to ``u_pair_3``)
and one reorder crossbar (``reorder_crossbar``, instance ``u_crossbar``).
Everything seen at the ports and registers is defined in *Receive PMA
interface*. This document defines the function, the timing of every stage, and
the physical plan.

Data flow
---------

Numbering of lanes and bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

SerDes lane ``s`` (0 to 7) owns PCS lanes ``4s`` to ``4s+3``, which are the
*physical* PCS lanes. Bit 0 of every word is the earliest bit in time on its
lane. Slice ``u_pair_i`` holds SerDes lanes ``2i`` and ``2i+1``. Inside a
slice, deskew FIFO ``f`` (0 to 3) holds the PCS lanes ``2f`` and ``2f+1`` of
the slice, so FIFOs 0 and 1 belong to the first SerDes lane of the slice and
FIFOs 2 and 3 to the second. The lower PCS lane of a FIFO is its lane A and
the upper one its lane B.

The transmitter inserts the alignment markers of all four PCS lanes of one
SerDes lane into the same 100-bit word, so that after the bit demux and
realignment the markers of the four lanes are at most one 25-bit word apart.
Skew between SerDes lanes is arbitrary up to the budget.

Gearbox
~~~~~~~

The gearbox of a SerDes lane holds up to five 128-bit words (640 bits) in
slots written in turn, and keeps a bit pointer into the oldest word. In each
cycle, when it holds at least 100 unread bits, it passes the next 100 bits of
the lane to its bit demux. When it holds fewer, it passes nothing in that
cycle. Such a cycle is an *underrun*. It is not an error: the missing word
simply stalls the read side, and the bits that it leaves behind give the
gearbox one word of extra margin, so that it rarely repeats. A word that
arrives while all five slots are full and none is freed in that cycle is an
*overflow*. The word is dropped, and the overflow sets the lane's sticky
``gearbox_overflow`` flag and restarts the lane's group.

The SerDes wrapper must keep the valid cadence of *Receive PMA interface*,
section SerDes input. Within its bound of one word, the bits that a lane has
delivered after ``n`` cycles lie in a band 256 bits wide around ``100n``. The
gearbox takes 100 bits in every cycle but an underrun, so its fill lies in a
band as wide, which each underrun raises by 100 bits. Underruns stop once that
band no longer reaches below 100 bits, so the fill stays below 456 bits. A
word is dropped only when five slots are full with at most 24 bits of the
oldest read, which is 616 unread bits or more. The gearbox therefore never
overflows under that cadence, at every phase and with any number of steps
inside the bound, and its wait is at most five cycles beyond the fixed
pipeline (see *Latency*).

Bit demux
~~~~~~~~~

Bit ``4k+j`` of a 100-bit gearbox word becomes bit ``k`` of the 25-bit word of
PCS lane ``j`` of that SerDes lane (``j`` = 0 to 3, ``k`` = 0 to 24). The bit
demux registers the four words and their common valid.

Alignment marker
~~~~~~~~~~~~~~~~

A marker is 50 bits, two words on its PCS lane. With ``M`` its bits, bit 0
earliest:

========  ==========================================================
bits      content
========  ==========================================================
0 to 39   the fixed pattern ``40'hC53A96F02D``, least significant bit first
40 to 44  the lane number, least significant bit first
45 to 49  the lane number inverted
========  ==========================================================

A marker starts every ``S`` words on each PCS lane, where ``S`` is the marker
spacing register. The spacing is at least 256 words, so that a deskew start
is never ambiguous (see *Deskew*).

Lock unit
~~~~~~~~~

Each PCS lane has a lock unit with a realigner, ``P`` comparators and a lock
state machine. ``P`` is the parameter ``MARKER_POSITIONS`` (1 to 25). The
plan was 5. The trial synthesis found each step of ``P`` to cost about 200
cells of a slice rather than the planned 1,400, so ``P`` is set to 25, the
value that brings the slice nearest its planned size. At 25 every bit position
is compared in every cycle, and a lane locks within two marker periods.

The unit counts the valid words at its input; word ``k`` is ``x[k]``. The
realigner has an offset ``o`` in 0 to 24. When ``x[k]`` arrives, the realigner
loads ``r[k]``, bits ``o`` to ``o+24`` of the 50 bits ``{x[k], x[k-1]}``, in
which ``x[k-1]`` is bits 0 to 24. The realigned word ``r`` is the unit's data
output, one cycle after its input word.

The comparators look at the window ``W = {r[k], r[k-1], r[k-2]}`` of 75 bits
(``r[k-2]`` in bits 0 to 24), in the cycle after ``r[k]`` was loaded.
Comparator ``p`` finds a marker at bit ``p`` of the window when the window's
bits ``p`` to ``p+39`` equal the pattern and bits ``p+40`` to ``p+44`` are the
inverse of bits ``p+45`` to ``p+49``. The state machine acts at the end of
that cycle, once for each realigned word. A new offset applies to words that
arrive after that edge, so the word realigned in the same edge still has the
old offset.

The state machine has three states:

HUNT
   The unit has no alignment. It counts the words realigned at the current
   offset, and compares once that count reaches 3, so that the window holds
   only words of one offset. When comparators match, the lowest matching ``p``
   is taken: the unit records the lane number from bits ``p+40`` to ``p+44``,
   sets ``o`` to ``o+p`` (less 25 when that reaches 25), and goes to CONFIRM.
   The marker then starts at bit 0 of realigned word ``k-2`` in the new frame
   (``k-1`` when 25 was taken off). When the count reaches ``S+2`` with no
   match, which means that ``S`` windows have been searched, the realigner
   slips: ``o`` becomes ``o+P`` (less 25 when that reaches 25) and the count
   restarts at 0. Every bit position is searched within ``ceil(25/P)``
   marker periods.
CONFIRM
   The unit expects the next marker exactly ``S`` words after the one that
   it found, at bit 0. It checks it with comparator 0 when the window holds
   that marker in ``r[k-2]``. A marker is *good* when comparator 0 matches and
   its lane number equals the recorded one. A good marker takes the unit to
   LOCKED. A bad one takes it back to HUNT at the same offset, with the count
   at 0.
LOCKED
   The unit checks every expected marker in the same way. It counts
   consecutive bad markers, and a good one clears the count. At the third
   consecutive bad marker the unit leaves LOCKED for HUNT (loss of lock), at
   the same offset, with the count at 0.

The ``lock`` output is high in LOCKED. The marker flag output is high with the
realigned word that holds the first word of an expected marker, while the unit
is in LOCKED. The lane number output holds the recorded lane number; it is 0
after reset. A reset, or the ``relock`` pulse that a change of marker spacing
causes, takes the unit to HUNT with ``o`` at 0 and the count at 0. Only
comparator 0 is needed after lock, so the other comparators' result registers
are clock-gated in CONFIRM and LOCKED, while comparator 0 stays clocked on
every expected marker word.

Deskew
~~~~~~

Each deskew FIFO is one two-port SRAM of 128 rows of 64 bits. Lane A is held in
bits 24 to 0 and lane B in bits 56 to 32 of a row, and the other bits are
written as 0. The pair shares one write pointer and one read pointer.

A FIFO is *held* while its ``deskew_restart`` input is high: it writes
nothing, its level and pointers are 0, and it is not ready. When the input
falls, the FIFO is *armed* and waits for the marker flags of its two lanes:

* Both flags on the same word: the FIFO starts writing with that word in row
  0.
* One flag first: that lane is delayed by one word from then on, and the other
  lane's flag must come with the next word. The FIFO then starts writing with
  the delayed word of the first lane and the current word of the second lane
  in row 0. If the second flag does not come with the next word, the FIFO
  stays armed and raises ``pair_error``.

From the start on, the FIFO writes one row for every valid word. The write
happens in the same cycle as the lock units' output, with no register between
them and the SRAM.

The FIFO is *ready* when it holds at least one row written in an earlier
cycle. The group's ``read_enable`` then reads one row from every FIFO of the
group in the same cycle, and the row appears at the SRAM output in the next
cycle. A write into a full FIFO (128 rows) is an overflow: the FIFO raises
``fifo_overflow`` and the group restarts. A read of an empty FIFO cannot
happen, because a read needs every FIFO of the group to be ready.

Group start
~~~~~~~~~~~

A *group* is the set of SerDes lanes whose FIFOs are read together. In the
base revision every group is all eight SerDes lanes, in every breakout mode,
so every read stalls all 32 lanes when any FIFO runs dry. Its FIFOs also
start from one COUNT over all eight SerDes lanes, so in a breakout mode the
skew limits below hold across all eight lanes. Independent 100G or 200G
links, whose markers are not aligned, never start in the base revision,
because a FIFO overflows at every start, and need the ECO revision. The
revision after the functional change of *Revisions* makes the groups follow
the breakout mode.

``read_control`` keeps one start sequencer for each SerDes lane, each with a
mask of the lanes in its group. The sequencers of one group see the same
inputs and stay in step. A sequencer has four states:

WAIT_LOCK
   ``deskew_restart`` is high. When every PCS lane of the group is locked, the
   sequencer goes to WAIT_MARKER.
WAIT_MARKER
   ``deskew_restart`` is high. At the first ``marker_seen`` of any SerDes lane
   of the group the sequencer goes to COUNT.
COUNT
   ``deskew_restart`` is high for 128 cycles more. Then, if the lane map of the
   group has an error, the sequencer sets the map error flag and goes back to
   WAIT_LOCK. Otherwise it goes to RUNNING, and ``deskew_restart`` falls.
RUNNING
   ``deskew_restart`` is low, and ``read_enable`` of the lane is high in every
   cycle in which every FIFO of the group is ready.

A *restart* of the group takes every sequencer of the group to WAIT_LOCK from
any other state. Its causes are a gearbox overflow, a FIFO overflow or
``pair_error`` on any lane of the group, the loss of lock of any PCS lane of
the group, a lane map error in RUNNING, and a change of the group's
configuration (see *Configuration*). The loss of lock also restarts a group
that is still in WAIT_MARKER or COUNT, without a sticky flag. A mode change
sets no map error flag by itself. Its restart takes every sequencer to
WAIT_LOCK one cycle after the core's copy of the mode changes, before the map
errors of the new mode reach the sequencers, so the lane map is checked under
the old mode until the restart and under the new mode from the next start.

Because the group waits 128 cycles after the first marker that it sees, every
lane has passed its marker of that epoch when ``deskew_restart`` falls, and
every FIFO starts on the next one, the same epoch for all. ``deskew_restart``
is low from the 129th edge after the cycle of that first ``marker_seen``.

Two limits bound the skew between the earliest and the latest SerDes lane,
gearbox underruns included. Skew is the distance between the markers of one
epoch in the lanes' bit streams at the pins, counted in 100-bit words with
fractions (12,550 bits are 125.5 words). The realignment and the pair delay
inside the block are not counted, because the depth's realignment row covers
them. The depth allows 125 words without an overflow:
the ready register, the row being written and the realignment take one row
each of the 128. That is 111.0 ns at 0.888 ns and 117.6 ns at 0.941 ns. The
100 ns of skew that the requirements name are 112.5 words at 1.125 GHz and
106.3 words at 1.0625 GHz; the testbench's skew-limit run takes 118 words,
which covers 100 ns up to about 1.18 GHz, and the 125 rows cover it up to
about 1.25 GHz. The start is unambiguous while the markers of one
epoch are at most 127 words apart. With skew beyond 125 words and up to 127
words, the group either runs with every word right, at FIFO levels of up to
127, or restarts on a FIFO overflow, which at 127 words can come some cycles
after the reads have begun. It does not run out of line. From 128 words at the
minimum spacing of 256 the FIFOs can start one epoch apart with neither error,
and the output is then out of line by a marker period with ``pcs_valid`` high.
That case cannot be detected and must be excluded by the link's skew budget,
or by a larger spacing, which moves the second limit to ``S - 129`` words.

Reorder crossbar
~~~~~~~~~~~~~~~~

The crossbar registers the 32 physical lanes read from the FIFOs, selects one
physical lane for each logical lane, and registers the result. For logical lane
``n`` in a port group whose first logical lane is ``b``, it selects the
physical lane of the same port group whose lane number is ``n-b``. A logical
lane that no physical lane selects is driven with 0 and is a *lane map error*
of its block of four logical lanes. Because a port group has as many lane
numbers as lanes, a duplicate or out-of-range lane number always leaves some
logical lane unselected, so this one rule covers both.

Each logical lane's select is held as two one-hot fields, the block of eight
physical lanes (one of four) and the lane within the block (one of eight). The
data of a logical lane that two physical lanes select is undefined. A lane
number changes only while its lane is out of lock, when its group is not
running, so such data is never marked valid.

=========  ===========================  ================================
mode       port groups                  lane numbers in a group
=========  ===========================  ================================
1x800G     SerDes lanes 0 to 7          0 to 31
2x400G     SerDes lanes 0-3 and 4-7     0 to 15
4x200G     SerDes lanes 2h and 2h+1     0 to 7
8x100G     SerDes lane g alone          0 to 3
=========  ===========================  ================================

A port group is made of whole slices from 4x200G up, so the logical lanes of a
port group are its own physical lane positions in a new order. The select
registers follow the lane numbers within two cycles and the mode within three.
A mode change stops the reads one cycle after the core's copy changes
(*Configuration and status*), and the last row read before that reaches the
output registers two cycles after its read, so it still passes the old mode's
selects. Every word marked valid therefore carries the lanes of the mode under
which it was read.

Output
~~~~~~

The top registers the crossbar output at the pins (``pcs_data``). Each
``pcs_valid[b]`` covers logical lanes ``4b`` to ``4b+3``, and is the group's
``read_enable`` of SerDes lane ``b`` delayed to match the data. When
``pcs_valid[b]`` is high, the four lanes carry the next 25 bits of each
logical lane, in order, with markers at bit 0 of the same word on every lane
of the port group. When it is low, ``pcs_data`` of those lanes carries no
data and must be ignored.

Timing of the data path
-----------------------

Every stage below is one register in the core clock. A word at ``serdes_data``
before clock edge 0 reaches ``pcs_data`` after edge 8 plus the gearbox wait
plus the FIFO residency.

====  ========================  ==========================================
edge  unit                      register
====  ========================  ==========================================
0     ``edge_in``               SerDes word and valid at the pins
1     ``gearbox``               word written into a slot
2     ``bit_demux``             four 25-bit words, after the gearbox's
                                selection (plus the gearbox wait)
3     ``lane_lock``             realigned word, marker flag
4     SRAM write                row, through the pair delay multiplexer
5     SRAM read                 earliest read of that row (plus residency)
6     ``reorder_crossbar``      input registers
7     ``reorder_crossbar``      output registers
8     ``edge_out``              ``pcs_data`` and ``pcs_valid``
====  ========================  ==========================================

The *residency* of a row is the number of cycles between its write and its
read, less one. The read-side valid follows the same path: ``read_enable`` in
the cycle before edge 5 becomes ``pcs_valid`` after edge 8, through a delay
line of four registers for each ``pcs_valid`` bit.

Latency
~~~~~~~

The required latency is at most 14 cycles beyond FIFO residency. The fixed
path is 8 cycles. The gearbox wait is the number of cycles between the slot
write of a SerDes word and the selection that takes its last bit, less one.
It is at most 3 cycles at the ideal cadence and at most 5 cycles with the
cadence one word early or late, at any start phase, so the latency is at
most 13 cycles. The testbench measures it on every run.

Deskew read loop
~~~~~~~~~~~~~~~~

The read loop is one cycle. Its path starts at the ``lane_ready`` register of
each slice, leaves the slice, is ANDed over the group in ``read_control``,
returns as ``read_enable``, and ends at the SRAM read enable, the read pointer
and the ``lane_ready`` register itself. The slice computes both next values of
the ready flag, the level and the read pointer ahead of time, so that only a
final multiplexer waits for ``read_enable``.

The loop's budget at the slow corner, in ps, at the core period of 0.888 ns.
The items come from the worst loop path of the crosstalk bound of the
project's own checks, which counts every coupling capacitance twice, on
release 1.5's first base layouts with the loop's repair (``u_pair_0``
``lane_ready[1]`` to the ``lane_ready[0]`` register of ``u_pair_1``,
+182.4 ps, commit 8fa0e4f), rounded up, with the OCV derates in them. The ECO revision's group conditions
cost the loop 148.6 ps there (+182.4 ps in the base against +33.8 ps in the
ECO revision, whose worst loop path runs from ``u_pair_3`` through the group
conditions to ``u_pair_0``). On the kept layouts, whose top's tree was built
at a skew limit of 40 ps, they cost 131.2 ps (+194.4 against +63.2 ps). The
table holds 149 ps back for them, so the base must leave the loop at least
+149 ps in the crosstalk bound before the ECO runs on it:

=========================================================  ======
item                                                       budget
=========================================================  ======
source slice, clock to output pin                             148
top, across the floorplan and the AND                         281
sink slice, input pin to the register                         182
register setup                                                 23
sink's clock ahead of the source's register                    44
setup uncertainty                                              30
gate level of the functional change                           149
left over                                                      31
**total**                                                   **888**
=========================================================  ======

The top's own timing reads the loop through the partitions' views, with
coupling counted once, about 110 ps looser than this bound, and its repairs
touch only failing paths. Its tree stage therefore repairs the loop's fan-in
alone to 250 ps of setup in that timing, which buffers the wires between the
slices and the AND tree and sizes its gates. On release 1.5's first layout
without that repair the loop kept +35.1 ps here, with the top's share at
407 ps.

Release 1.4's table, from its worst loop path (+96.3 ps inside ``u_pair_0``,
commit 3c5e036), gave the source slice 107, the top 415, the sink slice 190,
the setup 26 and the clock skew 25 ps, and held the 71 ps that the change
cost there. Release 1.3's table, from its worst loop path (+69.0 ps, commit
2423ef6), gave the source slice 161, the top 374, the sink slice 171, the
setup 44 and the clock skew 42 ps, and held 66 ps for the functional change,
which cost 65.8 ps there, with nothing left over. Release 1.2 gave the loop
941 ps with a source share of 180, a top share of 260 and a sink share of
230 ps, with every coupling counted once.

The endpoints of the loop in different slices are therefore held to 50 ps of
skew, tighter than the 100 ps allowed across the hierarchy, and the loop's
nets may use LVT cells.

Configuration and status
------------------------

The register file lives in the register clock. The core keeps its own copy of
the mode and the marker spacing, which only the crossing handshake loads. The
handshake runs continuously: the register side raises a request, the core
takes the configuration and a snapshot of its status, clears the sticky bits
that the request names, and acknowledges, and the register side copies the
snapshot and drops the request. Each register access waits for a whole
handshake that starts after the access, so that a write has reached the core
and a read returns status taken after the request.

A change of the core's mode or spacing restarts every group whose
configuration changes, and holds its valids low until it has started again.
The restart takes the sequencers out of RUNNING one cycle after the core's
copy changes, so one more row is read in the old mode and leaves the block
with ``pcs_valid`` high, in the old mode's lane order. In
the base revision every group holds all lanes, and every mode change alters
each lane's lane numbers, so any change restarts every group. A change of
spacing also sends ``relock`` to every lock unit in the same cycle, so it sets
no loss-of-lock flag. Because the handshake runs continuously, and so after
the release of either reset, a reset of one domain alone counts as such a
write when it changes the core's copy. The continuous handshake is also what
repairs a core reset that the register side did not see in time.

A write reaches the register that the core copies only while the request is
low. The core copies the configuration and takes the snapshot in one cycle, so
every copy is consistent.

The register side takes a request that is high and has not been answered. It
marks the request as answered when it raises ``reg_ack``, and only
``reg_req`` low clears the mark, which neither reset touches. A request that
the host still holds after its acknowledge is therefore not taken again when a
reset ends. An access whose request falls before its acknowledge is given up
without an answer, and ``reg_ack`` rises only while ``reg_req`` is high.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each is
asserted asynchronously at its pin and released through a two-stage
synchronizer in its own domain. All other registers reset synchronously, so
the clock must run during reset. Only the register side's mark of an
answered request (*Configuration and status*) has no reset. The clock-gate wrapper ORs its domain's
synchronized reset into the gate enable, so that gated registers see the
reset. In scan mode the synchronizers' outputs are held inactive.

=============  ==========================================  ================
reset          effect                                      minimum length
=============  ==========================================  ================
``rst_n``      lock units to HUNT, FIFOs held, sequencers  40 ns (43 core
               to WAIT_LOCK, core copy of the              cycles)
               configuration to its defaults, sticky
               flags and ``pcs_valid`` cleared. The
               register port holds every access until the
               core has left reset and a handshake has
               reloaded the core's copy.
``reg_rst_n``  registers to their defaults, ``reg_ack``    40 ns (4
               low, request dropped. The next handshake    register cycles)
               pushes the defaults to the core.
=============  ==========================================  ================

The core reset must be seen by the register domain's two-stage synchronizer,
and the register side must see the core's acknowledge fall before the reset
ends. Every pipeline of the core is cleared within 16 cycles, so the minimum
is four register-clock periods. The register reset must cover its own
synchronizer and the core dropping its acknowledge after the request falls,
about 4 ns, because the register side's acknowledge synchronizer restarts at 0
and a stale acknowledge would otherwise end the next handshake before the core
has served it.

Seen at the ports, ``pcs_valid`` is 0 from the second core edge after
``rst_n`` falls, and the first SerDes word taken after the reset is the one at
the fourth core edge after ``rst_n`` rises. A restart of a running group takes
``pcs_valid`` of that group low within 16 cycles of its cause.

Two losses are accepted. A register reset that falls between the core's
snapshot and the register side's copy loses the sticky flags that the
interrupted read cleared. A core reset after the core has taken a write, but
before ``reg_ack`` rises, lets the write be acknowledged while the core holds
its default, until the next handshake reloads the copy.

Clocks and modes
----------------

=============  ===========  =============================  ===========
clock          port         ``func``                       ``shift``
=============  ===========  =============================  ===========
``clk``        ``clk``      0.888 ns (1.125 GHz)           10 ns
``reg_clk``    ``reg_clk``  10 ns, asynchronous to clk     10 ns
=============  ===========  =============================  ===========

The core period is the lane rate over 100 bits. The block comes in two speed
grades on one layout:

===========  ==============  ===========  ==================================
grade        SerDes lanes    core clock   1x800G port, 800 bits every cycle
===========  ==============  ===========  ==================================
1.125 GHz    to 112.5 Gb/s   0.888 ns     900.9 Gb/s
1.0625 GHz   106.25 Gb/s     0.941 ns     850.2 Gb/s
===========  ==============  ===========  ==================================

The layout is signed off at 0.888 ns, and it meets 0.941 ns as it stands:
setup slack only grows with the period, hold does not depend on it, and every
port budget is a time in ps (*Floorplan*, and the integration notes), not a
share of the period. The only budgets that count one core period, the bounds
on the crossings and on the core reset, are then looser. The workload run of
the testbench measures the throughput of each grade at its own period. In
``shift`` both ``scan_en`` and ``scan_mode`` are 1 and both clocks come from
the tester at 10 ns. Setup uncertainty is 30 ps and hold uncertainty 8 ps in
both modes, with 5% OCV derates on cells and nets, and 10% on the SRAMs, which
have only a typical view.

Crossings between the clocks are the register port's request and acknowledge,
each through a two-stage synchronizer, the configuration and snapshot words
that they qualify, and the core's synchronized reset, which reaches the
register domain through a two-stage synchronizer. Nothing else crosses.

Clock trees of the hierarchy
----------------------------

Each level builds its own tree, and no partition is padded to a latency aim.
A partition's insertion delay is what its tree needs from its clock pin on
the north edge. In the slice the root buffer stands beside the pin, next to
the SRAM columns, and each SRAM's clock is a branch of its own that starts at
the root and leads the registers' mean by 30 ps at SS. The crossbar has no
SRAMs. The views of the routed partitions give these insertion delays, least
to most, rise at the sharpest edge, in ps:

==============  ===============  ===============  ===============  ===============
view            SS               FF               SS, release 1.3  FF, release 1.3
==============  ===============  ===============  ===============  ===============
slice           148.4 to 189.1   84.4 to 117.1    172.9 to 231.2   98.1 to 142.4
crossbar        113.7 to 133.3   70.0 to 86.0     155.2 to 174.7   92.9 to 105.9
top             237.8 to 305.0   143.7 to 187.6   281.3 to 366.8   169.2 to 242.1
==============  ===============  ===============  ===============  ===============

The top's tree is built by design:

1. The root buffer stands beside the ``clk`` port on the north edge.
2. The tree builder balances the top's registers against the slices' clock
   pins, each counted with the slice view's insertion delay, within 30 ps of
   skew. The crossbar's pin is left out of the tree.
3. The slices' pins come to one arrival. A slice that the tree reaches more
   than 4 ps before the latest gets a short chain of buffers at its pin.
4. The crossbar's pin is fed from the root by a chain of buffers in the north
   channel. Its arrival is the slices' pin arrival, plus the slice view's most
   insertion delay less the crossbar view's, plus the crossbar's lag of
   20 ps. The lag holds the 800 paths from the crossbar's outputs into the
   ``edge_out`` registers beside it.

The top's registers therefore sit at about the slices' pin arrival plus the
slice's most insertion delay. With the root beside the port, release 1.2's
tree reached the slices' pins at 101.7 to 109.2 ps late at SS, about 104 ps
without derates, and the unpadded slice's first view gave a most insertion
delay of 188.4 ps. The top's registers were then expected at a midway mean of
about 104 + 188 = 292 ps at SS, which must be at most 300 ps. The built tree
gives 277.2 ps in flat timing, with the slices' pins at 105.3 to 110.1 ps and
the crossbar's at 182.6 ps late at SS, behind seven buffers.

The skew across the hierarchy must stay within 100 ps and the skew between
the read loop's endpoints in different slices within 50 ps. Flat timing of
the final layouts gives 57.7 ps and 24.8 ps.

The SerDes inputs are held at FF by at least 7 ps counted without the input
drivers that the constraints assume, because the chip's own cells drive them
and the timing views leave the drivers out. The hand-off read-back counts each
input's hold from the midpoint of the top view's least and most insertion
delay, so its margin is that hold plus the midpoint's distance from the
register nearest the mean clock arrival (165.6 ps against 155.6 ps at FF).
The crossbar's lag and the SRAM branches' lead each move the midpoint by half
of any change to them. The read-back's least margin must be at least +4.3 ps.

No level's clock power may rise from release to release. It is traced by
class in each level: leaf buffers, trunk, partition feeds and chains, clock
gates, register clock pins and wire.

Scan and clock gating
---------------------

Every flip-flop but the synchronizers is a scan flip-flop (``SDFH``, whose
output is inverted). Chains stay within one partition and one clock domain,
are stitched by placement, and hold at most 256 flip-flops. The chain counts
are fixed at the ports: 16 for each slice, 12 for the crossbar, 10 for the
top's core domain and 1 for the register domain, 87 in all. Clock gates are
``ICG`` cells behind the ``clock_gate`` wrapper, with their test enable on
``scan_en``. The gearbox slots, the lock units' hunting comparators and the
register file are gated.

Revisions
---------

Two revisions of the block ship. The base revision is the one described
above. The ECO revision is made from the base revision's routed layout by a
functional change, so that independent breakout ports stop only for their own
FIFOs. It splits the read enable by port group and adds eight sticky stall
flags. Only ``read_control`` and the register port change, with the wires
between them in the top. No port of ``rx_pma`` and no partition, pin or macro
changes, and the clock tree stays as it is. Whatever this section does not
state is the same in both revisions. The registers that the ECO revision adds
are STALL and REVISION in *Receive PMA interface*, section Registers.

Port groups
~~~~~~~~~~~

In the ECO revision the groups of *Group start* are the port groups of the
breakout mode. With ``N`` groups in a mode, group ``g`` (0 to ``N-1``) holds
SerDes lanes ``8g/N`` to ``8(g+1)/N - 1``, with their PCS lanes and FIFOs.

=========  ======  =========================  ===================
mode       groups  SerDes lanes of group g    stall flags in use
=========  ======  =========================  ===================
1x800G     1       0 to 7                     0
2x400G     2       4g to 4g+3                 0 and 1
4x200G     4       2g and 2g+1                0 to 3
8x100G     8       g                          0 to 7
=========  ======  =========================  ===================

These are the port groups of *Reorder crossbar*, so the FIFOs that are read
together are those whose lanes the crossbar orders together, and logical
block ``b`` (``pcs_valid[b]``) belongs to the group that holds SerDes lane
``b``.

``read_control`` keeps its own copy of the mode, which it loads from the
core's copy in every cycle. Every mode change alters the membership of every
group, so it restarts every group, as in the base revision. The copy in
``read_control`` takes the new mode at the same edge at which the restart
takes every sequencer to WAIT_LOCK, one cycle after the core's copy has
changed. In the cycle between, the groups, the read enables and the stall
flags still follow the old mode. A sequencer therefore never runs with a group
other than the one that it started in, and the sequencers of a group stay in
step.

Read enable
~~~~~~~~~~~

Each start sequencer works as *Group start* describes, over the group that
holds its SerDes lane. ``read_enable[s]`` is high in a cycle when the
sequencer of SerDes lane ``s`` is in RUNNING and both FIFOs of every SerDes
lane of its group are ready. A FIFO that runs dry therefore stalls only its
own group, while the other groups keep reading.

The causes of a restart act on the group that holds the lane that raised
them. A gearbox overflow, FIFO overflow, pair error or loss of lock restarts
only the group of that SerDes lane, and a lane map error of block ``b`` only
the group that holds SerDes lane ``b``. A change of mode or spacing restarts
every group. ``pcs_valid[b]`` is ``read_enable[b]`` delayed as in the base
revision, so the valids of one port group are equal and those of different
groups are independent. The GROUP register shows each sequencer's state as
before.

Stall flags
~~~~~~~~~~~

There is one sticky stall flag for each group number ``g`` from 0 to 7. Flag
``g`` is set at a core edge when, in the cycle before it, the sequencers of
group ``g`` are in RUNNING and ``read_enable`` of that group is low, because at
least one FIFO of the group is not ready. The group number is taken under the
mode that ``read_control`` holds in that cycle. Numbers that the mode does not
have never set, so in 1x800G only flag 0 can set.

A group is in RUNNING from the fall of its ``deskew_restart``, while its
FIFOs still wait for their next marker, so every start of a group sets its
flag. A flag that sets again once the group is reading means that a FIFO of
the group ran dry, for example the latest lane's FIFO after a gearbox
underrun. To watch a group for that, clear its flag by a read once the group
has run for a marker period.

A flag stays set until a read of STALL clears it, or until ``rst_n``. A read
returns the flags as they stood when the core took its snapshot, and clears
exactly the bits that it returned in that same core cycle. A flag that is set
in that cycle stays set and is returned by the next read, as for ERROR and
MAP. A change of mode neither sets nor clears a flag, so a flag that was set
before a change keeps the group number of the old mode. The flags are 0 after
``rst_n``, and ``reg_rst_n`` alone leaves them as they are.

Operation in 1x800G
~~~~~~~~~~~~~~~~~~~

In 1x800G every sequencer's group holds all eight SerDes lanes, as in the
base revision. From a core reset, with MODE left at 1x800G, the ECO revision
gives the same outputs as the base revision in every cycle for the same
inputs. The only difference is a read of STALL, which returns flag 0 in bit 0
where the base revision returns 0.

The group conditions add two gate levels to the read loop, which the budget
of *Deskew read loop* holds.

Builds and REVISION
~~~~~~~~~~~~~~~~~~~

Two builds of the block are made from one base, and a read of REVISION at
``0x07`` tells them apart (*Receive PMA interface*, section Registers):

==================  ===================================================  ==========
build               made from                                            REVISION
==================  ===================================================  ==========
A0, base revision   the base flow, with its spare cells                  ``0x00``
B0, ECO revision    A0's routed top, by the functional ECO               ``0x10``
==================  ===================================================  ==========

The ECO revision decodes ``0x07`` in its read case and takes each of the
eight bits from a tie cell of its own, so that a metal step on either base
can change any bit. The spare cells of every level serve such a step. Release
1.3.1's base had one, A1, which read ``0x01`` and took ten of the top's
spare gates with new masks from M1 to M3. The base of release 1.5 is laid out
anew, so A1 does not apply to it, and the base reads ``0x00`` as release
1.3.1's did.

Floorplan
---------

The outline is a rectangle of about 2:1. The five partitions stand in one row,
west to east ``u_pair_0``, ``u_pair_1``, ``u_crossbar``, ``u_pair_2``,
``u_pair_3``, over a south strip that holds ``edge_in`` and ``edge_out`` and
under a north channel that holds ``read_control``, the register port, the
reset synchronizers and the scan wiring. ``u_pair_2`` and ``u_pair_3`` are
mirrored copies of the one hardened slice, so that the SRAMs and the read
loop's pins of every slice face the crossbar.

Each partition is as wide as its starting utilization needs, counting the
synthesized cells with their scan twins, taps and macros over the core: 53%
for the slice and 50% for the crossbar. The crossbar is wire-bound. Its data
pins enter on the west and east edges in rows that each hold one bit of every
physical lane, so that a bit's selection stays within its row and only the
selects and the outputs run north to south. Each output register stands in
its bit row, straight north of its pin on the south edge, so that the long
north-south wire is the path from the register to the top's ``edge_out``
registers, under the output budget, and not part of the selection's path. All partitions share
one height, the tallest that keeps the outline at 2:1 and no less than the
80 um that two stacked SRAMs need. Release 1.2's synthesis sized them so, and
release 1.3 holds that outline, so that every pin of the top stays where it
was; its synthesis starts the slice at 52.1% and the crossbar at 49.8%, each
within 1.5 points of its target. The sizes are:

=====================  =================
item                   size
=====================  =================
slice                  51.5 x 126.9 um
crossbar               48.9 x 126.9 um
channels between       10 um
south strip            11.9 um
north channel          10.3 um
outline                299.1 x 149.0 um
=====================  =================

The planned sizes were estimates. The table gives the placed cells of each
level as built in release 1.1, from the layouts of the whole sign-off run of
commit 208a294, and in release 1.3, from its release run, the slice at
P = 25 and the crossbar at 50% starting utilization. The top counts its own
cells only.

==============  =========  ==============  ==============  ======
level           planned    release 1.1     release 1.3     copies
==============  =========  ==============  ==============  ======
slice           21,000     16,173          15,596          4
crossbar        24,000     24,527          24,439          1
top             10,000     8,828           9,062           1
**total**       118,000    98,047          95,885
==============  =========  ==============  ==============  ======

The total is 17% (release 1.1) and 19% (release 1.3) under the plan; release
1.3's slice, its spare cells included, is smaller after the lock unit's
restructuring. The slice is smaller than planned because each step of
``P`` costs about 200 cells rather than the planned 1,400, so even the largest
``P`` leaves it about 4,800 cells short. The crossbar is within 3% of its
estimate. The top is within its estimate: every one of its ports gets a
buffer (2,077 cells), and each SerDes input one delay cell for hold, as
*Runs*, the top's own cells, explains.

In a slice the four SRAMs stand in two mirrored columns of two at the north
corner nearest the crossbar, with their pins facing a shared channel for the
FIFO control. The read loop's pins and ``ram_rdata`` sit on that corner, and
the SerDes words enter on the south edge.

Every wide interface of the top is on the south edge, in the neighbors' order
west to east: SerDes lanes 0 to 3, PCS lanes 0 to 31 with ``pcs_valid[g]``
after lane ``4g+3``, then SerDes lanes 4 to 7, each bus in ascending bit
order. The PCS pins and ``edge_out`` spread over the crossbar and the channels
beside it. The clocks, resets, register port and scan pins are on the north
edge. Partitions route to M6, the top to M7, and M8 and M9 carry power.

Port budgets of the partitions are derived from flat timing at 0.888 ns. For
each port group, ``scripts/port_budgets.tcl`` (``make port-budgets`` and
``make port-budgets-eco``) gives the external delay that the flat layout
spends beyond the port, counted from the mean late clock arrival at that
partition's registers at SS, and the flat slack through the group's pins.
Each budget is that delay plus half of that slack, so that the partition and
its surroundings keep half each, the larger figure of the base and the ECO
revision, rounded to 5 ps. An output's budget holds the 30 ps of setup
uncertainty that the partition's timer adds again. Release 1.4 derives them
again, since every partition's insertion delay moved (*Clock trees of the
hierarchy*). The figures come from the first layouts of release 1.4 and their
ECO revision (commit eb9c5bf, built with release 1.3's budgets), in ps:

====================  ===========================================================  ===  =====  =====  ======  ======
partition             ports                                                        dir  spent  slack  budget  in 1.3
====================  ===========================================================  ===  =====  =====  ======  ======
``lane_pair``         ``serdes_data``, ``serdes_valid``                            in   256.3  318.8  415     445
``lane_pair``         ``core_rst_n``, ``spacing``, ``relock``, ``deskew_restart``  in   369.1  231.8  485     525
``lane_pair``         ``read_enable``                                              in   512.3  115.6  570     595
``lane_pair``         ``lane_ready``                                               out  621.5  115.6  680     675
``lane_pair``         ``ram_rdata``                                                out  336.5  254.2  465     480
``lane_pair``         status flags                                                 out  647.9  103.2  700     705
``reorder_crossbar``  ``ram_rdata``                                                in   452.0  254.2  580     590
``reorder_crossbar``  ``lane_number``                                              in   91.1   617.3  400     455
``reorder_crossbar``  ``core_rst_n``, ``mode``                                     in   104.5  458.5  335     425
``reorder_crossbar``  ``xbar_data``                                                out  185.7  441.5  405     415
``reorder_crossbar``  ``map_error``                                                out  693.7  77.6   730     725
====================  ===========================================================  ===  =====  =====  ======  ======

The spent delay and slack shown are those of the revision whose budget is the
larger: the base's for ``lane_number`` and ``xbar_data``, the ECO revision's
for the rest. The budgets move no flat figure, since flat timing and the
crosstalk bound read only the top's constraints. The final layouts must spend
less than every budget, in the base and in the ECO revision (``make
check-budgets`` and ``make check-budgets-eco``, in each build's own checks).

Every other input of a partition is held with 40 ps of external delay from
its mean clock arrival, since a register of the top or of another partition
drives it. The scan inputs are held from the mean clock arrival itself, because the
top feeds them straight from its ``scan_in`` ports through one port buffer.
Held with 40 ps, seven of them missed hold by up to 6.6 ps in the crosstalk
bound of release 1.4's first layouts. In ``func`` the scan ports of every level get half the core period,
444 ps, and a partition's scan outputs 150 ps more for the top's wires.


Spare cells
~~~~~~~~~~~

Every level carries spare gates, so that a later change can be made in metal
alone. They are placed by the layout flow right after global placement, so
that make rebuilds them with the level, and they change no pin, outline,
macro or starting utilization.

A group holds one each of INVx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1 and BUFx2,
all in RVT for low leakage, with every input tied to the group's own TIELOx1.
A level holds one group for every 600 cells that it has after global
placement, rounded up, where macros, taps and fill are not counted. Seven
cells for every 600 come to about 1.2% of the level's cells. The gates, the
tie cells and their nets are marked dont_touch, so that no repair sizes,
buffers or removes them, and detailed placement legalizes them as any other
cell.

The top's north channel also holds four spare scan flip-flops on ``clk`` and
four on ``reg_clk``, of the master that the scan swap uses (SDFHx1). Their D,
SI and SE inputs are tied low, each flip-flop on its own TIELOx1, and their
clock pins are on the clock nets before the tree is built, so that the tree
builder puts them on its leaves and a change that needs a register leaves the
tree as it is. They are not marked dont_touch, because a held cell on a clock
net stops the tree builder. They are on no scan chain, because the chains are
stitched before the spares are placed.

==========================  ==================================================  ======================
cell                        instance                                            tie net
==========================  ==================================================  ======================
gates of group N            ``spare_gN_`` and ``inv``, ``nand2``, ``nor2``,     ``spare_gN_low``
                            ``aoi22``, ``oai22`` or ``buf``
tie cell of group N         ``spare_gN_tie``                                    ``spare_gN_low``
flip-flop N of clock C      ``spare_ff_C_N``                                    ``spare_ff_C_N_low``
its tie cell                ``spare_ff_C_N_tie``                                ``spare_ff_C_N_low``
==========================  ==================================================  ======================

In a partition the groups are spread evenly over the rows clear of the SRAMs
and their halos. The finest grid over the free rows that has an occupied
square for each group is laid, the squares are taken evenly in serpentine
order, and each group goes to the free site nearest the middle of its square.
In the top, 60% of the groups, rounded, stand in the north channel over the
span of the register port's and the read control's cells (from the tenth to
the ninetieth percentile of their x positions after global placement), with
the spare flip-flops between them. The rest are spread in the same way over
the south strip and the channels between the partitions.

The floorplan check holds each placed level to this rule. It takes the count
after global placement from the placement step's report, which must lie
within 10% of the floorplan's and the placed level's counts, and the groups
must be numbered from 0 up to exactly the number that the rule gives. Every
group must be complete, every spare input must be on its own tie cell,
every spare cell must lie in the core clear of the macros' keep-outs, and the
cells of a group must lie within 10 um of each other. In a partition, every
square of a 3 x 3 grid over the core whose area is at least a quarter free
must hold a group. In the top, the north channel must hold more groups than
the south strip and more than the channels, the south strip must hold some,
and each spare flip-flop must be in the north channel on its own clock.

Power
-----

A partition's grid stops at M6, and its M6 straps are its supply pins. The
top's grid is an M8 and M9 mesh over the whole die, joined to the partitions'
M6 straps through M7. The static drop budget of 3% is shared as 0.8% inside a
partition and 2.2% in the top, counting each SRAM at 2 mW, because the drops
of the levels add.

Partitions
----------

The slices and the crossbar are hardened once each, and the top places the
slice four times. Their ports, by interface:

``lane_pair``

=====================  ====  =====  ==============================================
port                   dir   width  function
=====================  ====  =====  ==============================================
``clk``                in    1      core clock
``core_rst_n``         in    1      synchronized core reset, low active, synchronous
``serdes_data``        in    256    from ``edge_in``, SerDes lane ``2i+s`` at ``128s``
``serdes_valid``       in    2
``spacing``            in    16     marker spacing ``S``
``relock``             in    1      one-cycle pulse: every lock unit to HUNT
``deskew_restart``     in    2      per SerDes lane, holds its two FIFOs
``read_enable``        in    2      per SerDes lane, reads its two FIFOs
``lane_ready``         out   2      per SerDes lane, both FIFOs ready (register)
``ram_rdata``          out   200    FIFO ``f`` at ``50f``: lane A in 24:0, lane B in 49:25 (SRAM outputs)
``marker_seen``        out   2      per SerDes lane, a marker flag on any of its locked lanes (register)
``lock``               out   8      per PCS lane of the slice
``lane_number``        out   40     per PCS lane, 5 bits at ``5j``
``gearbox_overflow``   out   2      one-cycle pulse per SerDes lane (register)
``fifo_overflow``      out   2      one-cycle pulse per SerDes lane, either FIFO (register)
``pair_error``         out   2      one-cycle pulse per SerDes lane, either FIFO (register)
``scan_en``            in    1
``scan_in``            in    16
``scan_out``           out   16
=====================  ====  =====  ==============================================

``reorder_crossbar``

=====================  ====  =====  ==============================================
port                   dir   width  function
=====================  ====  =====  ==============================================
``clk``                in    1      core clock
``core_rst_n``         in    1      synchronized core reset, low active, synchronous
``ram_rdata``          in    800    physical PCS lane ``p`` at ``25p``
``lane_number``        in    160    physical PCS lane ``p`` at ``5p``
``mode``               in    2      breakout mode
``xbar_data``          out   800    logical PCS lane ``n`` at ``25n`` (register)
``map_error``          out   8      per block of four logical lanes (register)
``scan_en``            in    1
``scan_in``            in    12
``scan_out``           out   12
=====================  ====  =====  ==============================================

The top's ``ram_rdata`` bus to the crossbar packs physical lane ``p`` at bits
``25p``: slice ``i``'s FIFO ``f`` gives physical lanes ``8i+2f`` (its lane A)
and ``8i+2f+1`` (its lane B). Every partition output that crosses the top is a
register output, except ``ram_rdata``, which comes straight from the SRAMs and
is captured by the crossbar's input registers.
