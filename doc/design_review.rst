Design review
=============

The plan was read against the requirements before design work began. Each
fault that could be shown with a failing case was fixed in the plan, and a
second reading of the plan added four more cases (R2-1 to R2-4). The plan's
section on spare cells and the metal-only change of release 1.2 was read in
the same way (DR-16 to DR-19), and so was its section on the faster speed
grade of release 1.3 (DR-20 to DR-24). Release 1.3.1 changes the bench and
no part of the architecture, and corrects DR-21 to the cost that release 1.3
measured. The plan's section on the clock trees of the hierarchy, release
1.4, was read in the same way (DR-25 to DR-29). The table
keeps the result: the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named by their
plus-arguments, as the sign-off names them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - At P = 5 one PCS lane of a SerDes lane matches in the first marker
       period and the other three only after four slips, so FIFOs that start
       on their own first markers are four periods apart, far beyond 128
       rows.
     - Every FIFO of a group starts on the same marker epoch: after lock,
       the first ``marker_seen`` of the group, 128 cycles, then the restart.
       Minimum marker spacing 256 words. The pair delay is chosen on that
       common marker.
     - ``+test=workload +seed=1`` (skew near 100 ns, cycle-exact against the model), ``+test=errors +seed=7`` (pairs a word apart); Murphi model ``deskew_messages``
   * - DR-2
     - serious
     - A one-cycle stall flag kept in the register clock is caught about 9%
       of the time, and a clear on read that lands after the snapshot erases
       a flag set in between.
     - Sticky flags live in the core domain, the snapshot is taken by the
       crossing handshake, and a read clears only the bits that it returned,
       a set in the same cycle winning. The base revision's ERROR and MAP
       flags follow the same rule.
     - ``+test=errors +seed=7`` and ``+test=skew_limit +seed=8`` (every sticky flag tracked against its events, reads while errors recur); in the ECO revision the same runs and ``+test=groups +seed=3`` track STALL, with a set meeting its clear
   * - DR-3
     - serious
     - The read loop from ``u_pair_0`` to ``u_pair_3`` leaves -56 ps with
       100 ps of skew and the functional change's gate level.
     - Split 180, 260 and 230 ps, 50 ps of skew between the loop's
       endpoints, the SRAM clocks on the register tree, and a 32 ps margin.
     - routed slack of the slice and the top in their sign-off runs; ``make check-flat-timing`` (loop slack slice by slice and endpoint skew)
   * - DR-4
     - serious
     - Four SRAMs stacked upright need 134.4 um, more than a 130 um slice.
     - Two mirrored columns of two at the slice's corner nearest the
       crossbar, partitions about 135 um tall.
     - ``make ci-place`` (floorplan check: macro places and orientation); slice sign-off checks ``macros`` and ``placement``
   * - DR-5
     - serious
     - 24,000 crossbar cells in 45 x 130 um is 57%, not the required 50%.
     - Crossbar about 50 x 135 um, outline recomputed.
     - outline from ``scripts/floorplan_sizes.py``; the crossbar needed 43% to route, see *Runs*
   * - DR-6
     - serious
     - ``rst_n`` alone resets the core's copy of the mode while the registers
       still hold 8x100G, and nothing reloads it; a core that reads the
       register clock's fields directly sees them change unsynchronized.
     - The core keeps its own copy, loaded only by the handshake, which runs
       continuously and so after the release of either reset.
     - ``+test=resets +seed=11`` (core reset alone in traffic, access after it)
   * - DR-7
     - serious
     - With ``reg_rst_n`` held low from power-up, the register file's clock
       gate stays closed and its flip-flops stay unknown, and so do lock,
       ``read_enable`` and ``pcs_valid``.
     - The clock-gate wrapper ORs the synchronized reset into the enable.
       Minimum reset lengths cover synchronizers, gates and pipelines.
     - ``+test=resets +seed=11`` and ``+test=reset_sweep +seed=12``; ``make check-four-state``
   * - DR-8
     - serious
     - After the functional change, two 100G groups 60 words apart are
       merged by a 4x200G write in traffic, and nothing restarts them.
     - A configuration change restarts every group whose configuration
       changes and holds its valids low until it starts again.
     - ``+test=mode_write +seed=5`` (base revision: every change restarts every group); Murphi model ``deskew_messages_split`` for the functional change
   * - DR-9
     - serious
     - At 100 ns of skew each cycle in which the latest lane misses a word
       adds a row to every other FIFO, until the earliest one overwrites
       unread rows with valid high.
     - The cadence is held to 25 in 32 within one word of phase; a gearbox
       overflow, a FIFO overflow and a pair error set sticky flags and restart
       the group. An underrun stalls the read side instead (R2-2).
     - ``+test=skew_limit +seed=8``, ``+test=errors +seed=7`` (gearbox and FIFO overflow), ``+test=cadence +seed=10``
   * - DR-10
     - lesser
     - Gating every comparator after lock leaves none to count bad markers.
     - Comparator 0 stays clocked on every expected marker word.
     - ``+test=lock_loss +seed=6`` (bad markers after lock)
   * - DR-11
     - lesser
     - Synthesis merges the eight equal valid delay lines, so the functional
       change would need new flip-flops.
     - Eight separate delay lines, and synthesis keeps every register.
     - synthesis keeps every register; equivalence in each level's sign-off
   * - DR-12
     - lesser
     - In 8x100G a group whose markers carry 0, 1, 2, 2 maps two physical
       lanes to logical lane 10 and none to lane 11.
     - A logical lane that no physical lane selects is a sticky map error,
       holds the group's valids low and restarts it.
     - ``+test=lane_map +seed=9``
   * - DR-13
     - lesser
     - The slice's unit table sums to 16,600 cells, not 21,000.
     - Scan, gating, buffering and hold repair make up the rest; P is set
       from the first synthesis.
     - trial synthesis run, see *Runs*
   * - DR-14
     - lesser
     - An SRAM read carried through the crossbar to the pins in one cycle
       needs 830 to 870 ps on a typical-only view.
     - The crossbar registers its inputs; timing on that view is marked as
       an estimate.
     - crossbar sign-off (slack); SRAM timing marked as an estimate
   * - DR-15
     - lesser
     - 808 ``edge_out`` flip-flops under a 45 um crossbar fill 65% of a 12 um
       strip crossed by 1,600 nets.
     - PCS pins and ``edge_out`` spread over the crossbar and both side
       channels, about 70 um.
     - ``make check-pin-order-rx_pma``; top sign-off ``routing``
   * - R2-1
     - serious
     - A SerDes lane re-acquires and moves by 1,000 bits with its cadence
       unbroken; its lanes lose and regain lock with the same numbers, no
       FIFO overflows, and valid stays high over data ten words out of line.
     - Loss of lock of any lane restarts the group: valids drop at once and
       the start sequence runs again once every lane is locked.
     - ``+test=lock_loss +seed=6`` (stream jump of 1,000 bits with the cadence unbroken)
   * - R2-2
     - serious
     - One SerDes word late within the permitted phase underruns the gearbox,
       which the plan treated as an error restarting all 32 lanes.
     - An underrun is a cycle without a FIFO write and stalls the read side.
       Only an overflow restarts. The gearbox holds five words, enough for a
       word one early.
     - ``+test=cadence +seed=10`` (words one late and one early within the phase)
   * - R2-3
     - serious
     - Independent port groups need a start sequencer each, which the
       functional change could not add within 300 cells.
     - The base has eight start sequencers, one per SerDes lane, kept apart
       in synthesis, each with a group mask that selects all lanes. The ECO
       revision builds each lane's group conditions from pairs and quads that
       all lanes share, and adds the stall flags. Its stage adds 282 cells.
     - ECO revision's sign-off (``signoff/rx_pma_eco.toml``, *Runs*, ECO on the routed top); ``+test=groups +seed=3`` and ``+test=breakout +seed=2`` of the ECO revision; Murphi models ``deskew_messages_split`` and ``read_loop_split``
   * - R2-4
     - serious
     - With a gearbox start at 256 bits, one start phase peaks at 352 bits
       and takes the latency to 15 cycles.
     - The gearbox passes 100 bits whenever it holds them, and the fixed
       path was cut to 8 cycles by merging the demux register with the
       gearbox output and writing the SRAM straight from the lock unit.
       The worst gearbox wait is 5 cycles, so the latency is at most 13.
     - ``+test=cadence +seed=10`` (every start phase) and the latency assertion of every run
   * - DR-16
     - serious
     - A1 is made on the base's masks as made, but the base of release 1.1
       holds no spare cell. A read of ``0x07`` ORed into the read data needs
       at least seven cells, and each new cell breaks the base layers.
     - Release 1.2's base carries spare cells placed by its own flow in every
       level and is the base that goes to masks. A1 is made on its routed
       top from spares and metal alone.
     - floorplan check of every level (spares by kind, tie and site); A1's
       sign-off ``frozen`` with ``base_layers``, ports, pins, pin order,
       outline and clock tree kept (``signoff/rx_pma_a1.toml``)
   * - DR-17
     - serious
     - REVISION at ``0x10`` read as an address: ``0x07`` reads 0 in the base
       and the ECO revision, ``0x10`` reads 0 in the base and A1, so no single
       read tells the three builds apart.
     - REVISION is at ``0x07`` in every build: base 0, A1 ``0x01``, ECO
       revision ``0x10``.
     - ``+test=resets +seed=11``, ``+test=reset_sweep +seed=12`` and
       ``+test=mode_write +seed=5`` in each build (first access after each
       reset, during and after a mode write); planted bench faults with a
       wrong REVISION
   * - DR-18
     - serious
     - The ECO revision left 63 cells of room in release 1.1. With spares of
       its own it would pass 300 cells, and its netlist update on a base
       with spares removes every base cell that the new netlist does not
       name, spares too, which the removal list would then excuse.
     - Spares come with the base. The ECO's netlist names every spare, its
       stage fails if one is removed, and the exception writer refuses a
       spare. Only base cells that the ECO's logic no longer uses may go.
     - ECO revision's sign-off ``frozen`` (cells added, removed and moved
       with the spares kept); ``make test-frozen-except``
   * - DR-19
     - lesser
     - An OR on the address alone loads ``reg_rdata[0]`` with 1 on a write to
       ``0x07``, so ``reg_rdata`` reads 1 with ``reg_ack`` high, and the
       layout is not equivalent to a patched read case.
     - A1 decodes ``0x07`` with ``reg_write`` low, as the read case does, and
       ORs it into the read data ahead of the ``reg_rdata`` register.
     - A1's sign-off ``equiv`` and ``rtl``; the write to ``0x07`` in
       ``+test=mode_write +seed=5`` of A1; planted fault that decodes
       without ``reg_write``
   * - DR-20
     - serious
     - The plan took the 53 ps from the partitions' port budgets. Flat timing
       and the crosstalk bound read only the top's constraints, so at
       0.888 ns they go from +22.2 to -30.8 ps and from +18.9 to -34.1 ps
       (ECO +14.7 to -38.3 ps) whatever the budgets say. The bound is set by
       the crossbar's output hops, two of about 44 um on M5, +13.9 ps at
       factor 2 in the crossbar's own timing, and a cycle-exact RTL change
       does not shorten them.
     - The flat and coupled limiters are fixed in the layout and the RTL:
       the crossbar's output registers stand in their bit rows, so that the
       long wire is the path to the top's ``edge_out`` registers, and the
       lock unit's matching position is an OR over the positions instead of a
       priority chain, proven equal to release 1.2's. The budgets are derived
       again from flat timing at 0.888 ns.
     - ``make check-flat-timing``, ``check-crosstalk`` and their ``-eco`` and
       ``-metal`` twins at 0.888 ns; ``make port-budgets``; ``make
       equiv-restructure``; *Runs*, faster speed grade
   * - DR-21
     - serious
     - The ECO's group conditions cost the read loop about 45 ps at factor 2
       (+84.5 ps base, +39.0 ps ECO in release 1.2). At 0.888 ns the base's
       coupled loop would keep +31.5 ps and the ECO's -14.0 ps, so the ECO
       revision fails its crosstalk bound.
     - The loop's table is derived again at 0.888 ns. Release 1.3 measured
       the ECO's cost at 65.8 ps with coupling counted twice (+69.0 ps base,
       +3.2 ps ECO), not the 45 ps that the first table held back, so the
       table holds 66 ps and the base must leave the loop at least +66 ps in
       the crosstalk bound before the ECO runs.
     - the loop table of the specification; ``make check-loop-room``, which
       fails a base whose coupled loop keeps less than 66 ps, run by ``make
       eco`` before the ECO's stage, with a bad case at 60 ps that the
       earlier room passed; ``make check-crosstalk-eco``
   * - DR-22
     - lesser
     - A goal of 900.0 Gb/s passes a workload that loses two cycles in 2,500
       (900.18 Gb/s), where 850.0 at 0.941 ns passed none lost.
     - The goal is 900.8 Gb/s, which every valid cycle at 0.888 ns meets
       (900.9) and one lost cycle misses (900.5).
     - sign-off ``goals`` of the top (``bench_throughput_gbps``); ``make
       bench-grades`` at both periods and its bad case
   * - DR-23
     - lesser
     - Every level's SDC gives the scan ports half the core period in func.
       At 0.888 ns that is 444 ps, while the configurations held 0.47 ns on
       ``scan_*`` in func and the integration notes promised 470 ps, so the
       ``sdc`` check fails at every level.
     - The scan budget in func is 444 ps in the configurations and the
       notes.
     - sign-off ``sdc`` of every level; *Integration notes*, section Timing
   * - DR-24
     - lesser
     - The planted-fault runner and the four-state bench ran at 0.941 ns
       whatever the design file said, and the locked bench's second core
       reset waits a random number of periods written as 0.941 ns, which at
       0.888 ns can put that reset on a clock edge.
     - The project's scripts take the period from the design file. The
       locked bench stays: a reset at any time is a case that the block must
       take, so the reset runs must pass at 0.888 ns.
     - ``tb/run_faults.sh``, ``scripts/four_state.sh`` and
       ``tb/run_bench.sh`` read the design file's period; ``+test=resets
       +seed=11`` and ``+test=reset_sweep +seed=12`` at 0.888 ns in the
       sign-off's bench of every build. In release 1.3.1 the bench's waits
       in core cycles follow the run's period, every reset edge comes a
       quarter period after a rising edge, and the fault runner runs at both
       grades (``make bench-faults``).
   * - DR-25
     - serious
     - The plan kept the partitions' fixed latency aim of 225 ps and changed
       only the drive that it is judged with. The unpadded slice reaches
       205.6 ps with the root at its pin, and less with the top's stronger
       drive, so the pad loop still adds 20 to 25 ps, the slice's views stay
       near 220 ps and the top's registers near 335 ps midway, over the 300 ps
       target.
     - No partition is padded. Each keeps the insertion delay that its own
       tree needs, and the top balances partitions of unequal insertion with
       designed delay at their pins. The specification derives the top's
       latency (about 292 ps midway) from the unpadded slice's view and the
       top's trunk before the first trial.
     - *Specification*, clock trees of the hierarchy; the slice's views
       (148.4 to 189.1 ps at SS), the trial on release 1.3's placed top with
       the new views (306.0 ps late, estimated) and flat timing of the final
       layouts (277.2 ps midway): ``make check-flat-timing``,
       ``scripts/clock_tree_levels.tcl``, ``scripts/clock_tree_trial.tcl``;
       *Runs*, the top's clock tree, release 1.4
   * - DR-26
     - serious
     - The plan counted the crossbar's route west to x = 77.5 um and back as
       a cost. It is the crossbar's balancing delay, since its view gives
       less insertion than the slices'. A direct feed with only the 20 ps lag
       would reach the crossbar about 80 ps early, which spends most of the
       100 ps skew budget and that much hold on the 800 paths into
       ``edge_out``.
     - The crossbar's pin is left out of the tree builder's sinks and fed
       from the root by a chain in the north channel, whose arrival is the
       slices' pin arrival plus the difference of the views' most insertion
       plus the 20 ps lag. Its cells count in the clock power and its paths
       are checked at FF.
     - the top's clock tree hook (``flow/rx_pma/cts_post.tcl``), whose log
       gives the aim and the chain; flat timing's skew (57.7 ps) and hold at
       FF; the top's sign-off ``slack``; the clock power trace by class
   * - DR-27
     - serious
     - The read-back's margin is a SerDes input's hold without the input
       driver (about 3 ps in both releases) plus the offset of the view's
       insertion midpoint from the budgets' register. A shallower tree does
       not move the first term, and a shorter crossbar lag (30.6 to 20 ps)
       would move the midpoint about 3 ps earlier and fail the read-back at
       about -1 ps.
     - The routed repair of the top holds the SerDes inputs by at least 7 ps
       counted without the drivers, in timing read again without them. The
       specification states that the lag and the SRAM lead move the midpoint
       by half of any change.
     - the top's route stage, which logs the SerDes inputs' hold without
       drivers before and after its repair; ``make handoff``, whose
       read-back gives the least margin (+15.3 ps base, +17.8 ps on the SerDes
       inputs); ``scripts/clock_tree_levels.tcl`` with the views' drivers
       left out (7.8 ps, midpoint 10.0 ps after the register)
   * - DR-28
     - serious
     - The plan asked the clock power to fall with the depth. Release 1.2's
       shallower tree had 181 cells and 4,469 um of wire, against 149 cells
       and 3,905 um in release 1.3, and the crossbar's chain adds cells. The
       total has no headroom against 191.8 mW, so the target could be missed
       by a correct tree.
     - Clock power is traced by class in each level and must not rise. The
       slices lose their pad buffer, and the top's leaf count stays near
       release 1.3's.
     - the power trace by class of every level against release 1.3
       (``make power-trace-levels``; *Runs*, clock power by level); the
       sign-off's ``power`` of every level. Not met: the slice's clock group
       is 2.0 uW over release 1.3's, while the crossbar's falls 46.0 uW and
       the top's 81.7 uW (*Release notes*, release 1.4)
   * - DR-29
     - lesser
     - The budgets are derived from the flat layouts that the budgets
       themselves shape, and the ECO's new flip-flops join the nearest leaf,
       which in release 1.3 was 60 ps later than the sequencer's and cost
       20 ps in the crosstalk bound. The plan also said that no figure falls
       and that a figure that falls is named.
     - The budgets come from the new base and its ECO, and the final layouts
       are checked to spend less than them. The ECO's flip-flops join leaves
       near their registers' latency. A figure must not get worse, and where
       one does, the record names its trade.
     - ``make check-budgets`` and ``check-budgets-eco``, with a bad case
       (``make test-check-budgets``); the ECO stage's log, which names each
       new flip-flop's leaf and its served registers' clock; the release
       record's table against release 1.3
