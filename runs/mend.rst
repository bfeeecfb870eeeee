Mended base
===========

Two functional faults of the base RTL, in every build, were mended for
release 1.5: the last row read before a mode change passed the new mode's
lane map with ``pcs_valid`` high, and a request that the host held after its
acknowledge across a reset was served again, so that its acknowledge answered
the host's next request, whose write was lost. The locked bench gained a test
of each, and the design was laid out again with the mend.

The faults on the previous RTL
------------------------------

The locked bench and model were copied in on the RTL of commit 08bc798 and
run at both grades in the base and the ECO revision (``tb/run_bench.sh
--only``). All twelve runs failed::

   base  0.888  mode_write   BENCH FAIL 32 failed checks, first: logical lane 0 word 1825: expected 1fa6b8d, seen 1fb6bdd
   base  0.888  resets       BENCH FAIL 32 failed checks, first: logical lane 0 word 7047: expected 12d7109, seen 1ffffff
   base  0.888  reset_sweep  BENCH FAIL 14 failed checks, first: reg_ack rose without a request
   base  0.941  mode_write   BENCH FAIL 32 failed checks, first: logical lane 0 word 1783: expected 130bae5, seen 1bbbef5
   base  0.941  resets       BENCH FAIL 32 failed checks, first: logical lane 0 word 7047: expected 12d7109, seen 1ffffff
   base  0.941  reset_sweep  BENCH FAIL 11 failed checks, first: reg_ack rose without a request
   ECO   0.888  mode_write   BENCH FAIL 32 failed checks, first: logical lane 0 word 1862: expected 04685e1, seen 05fdfe3
   ECO   0.888  resets       BENCH FAIL 32 failed checks, first: logical lane 0 word 7024: expected 1e6b8a6, seen 1ffffff
   ECO   0.888  reset_sweep  BENCH FAIL 14 failed checks, first: reg_ack rose without a request
   ECO   0.941  mode_write   BENCH FAIL 32 failed checks, first: logical lane 0 word 1820: expected 0d6a23d, seen 1f7fabd
   ECO   0.941  resets       BENCH FAIL 32 failed checks, first: logical lane 0 word 7016: expected 0c54ad3, seen 1ffffff
   ECO   0.941  reset_sweep  BENCH FAIL 11 failed checks, first: reg_ack rose without a request

The mend
--------

The crossbar's lane map takes the mode through one register more than the
lane numbers, so that its select registers change at the third edge after
the core's mode instead of the second. The restart stops the reads one cycle
after the core's copy changes, and the last row read before it reaches the
output registers two cycles after its read, so that row now passes the old
mode's selects. The map errors of a new mode reach the sequencers one cycle
later than before, when the restart has long taken them to WAIT_LOCK.

The register side remembers that the request now high has been answered
until ``reg_req`` falls, in a flag that neither reset clears, and takes no
request so marked. An access is given up without a strobe or an answer when
``reg_req`` falls in ACCESS_WAIT or ACCESS_CARRY, and ``reg_ack`` rises only
while ``reg_req`` is high. The first form of the flag was set by the carrying
handshake's end even while the register reset held ``reg_ack`` low, so a
register reset that fell one cycle before the acknowledge left the request
marked and never answered: ``reset_sweep`` failed with "no acknowledge for
the access (write 1) of address 00" (6 checks in the base, 8 in the ECO
revision). The flag is now set only where ``reg_ack`` is.

On the mended RTL (commit 134d6e2) all twelve runs of the bench pass in the
base and the ECO revision at 0.888 and 0.941 ns, 48 runs. The register port's
own bench (``make test-bench-register-port``) passes on the mended RTL and
fails on the previous register file, first at "case 2 held write of MODE,
core reset, H=11: reg_ack of the write of SPACE 1932 came while the core
still held 1835".

The read loop on the new layout
-------------------------------

The mend changes the crossbar's and the top's netlists, so both were placed
again; the slice's RTL and layout are those of release 1.4's candidate. The
first layout of the mended base (commit cf3e11b) stopped at the ECO's
loop-room check::

   loop room: FAIL the base's read loop keeps 35.1 ps with coupling counted twice, under the 71 ps that the ECO's group conditions need

The worst loop path ran between slices, from ``u_pair_0``'s ``lane_ready[0]``
to ``u_pair_3``, with its wires long and unbuffered (crosstalk bound, slow
corner)::

     2   37.1  213.1   64.0  458.1 ^ u_pair_0/output717/Y (BUFx2_ASAP7_75t_SL)
     1    0.8   29.5  162.9  621.0 ^ _07090_/Y (AND4x1_ASAP7_75t_R)
     8   19.9  231.9  120.8  741.7 ^ _07091_/Y (AND5x1_ASAP7_75t_SL)
     1   34.5  147.2  123.0  864.8 ^ _07887_/Y (AND2x4_ASAP7_75t_R)
                                35.1   slack (MET)

The top's share of it was 407 ps of the loop table's 415, and the source
slice's port buffer took 64 ps into 37 fF at 213 ps of slew. The top's own
timing, through the views with coupling counted once, read the same path at
+152.0 ps, and its repair only touches failing paths, so nothing buffered
those wires. In release 1.4's candidate the worst loop path stayed inside
one slice.

A repair of the loop's cone to a setup margin of 230 ps, on the pattern of
the read control's room for the ECO, changed nothing: the router's repair
goes by the top's worst end, which lies outside the cone and is held, and it
took its work back because it cost hold slack at an estimated hold miss of
-1.7 ps on a held SerDes input. The top's tree stage now repairs the loop's
fan-in with every other end taken off the timing checks for that repair and
the registers held (``READ_LOOP_SETUP_MARGIN`` in ``flow/rx_pma/config.mk``,
commit 4b843a8). On the estimated wires the loop went from +177.4 to
+290.8 ps, with 5 buffers and its AND gates resized, and on the routed base
the crosstalk bound keeps 182.4 ps.

On that layout the tree builder, at its skew limit of 30 ps, built the top's
registers at 303.3 ps midway in flat timing, over the 300 ps target, and the
top's clock group came to 2,100.7 uW. At 40 ps, with nothing else changed,
they came to 278.7 ps and 2,057.1 uW, and that layout is kept (commit
8da1d12; *Runs*, the top's clock tree, release 1.5). Figures of the three
layouts, base and ECO revision, from the ECO's stage, the own checks and
the sign-off:

======================================  ============  ============  ============
figure                                  first layout  loop repair   loop repair,
                                                                    tree at 40 ps
======================================  ============  ============  ============
read loop, crosstalk bound, base        +35.1 ps      +182.4 ps     +194.4 ps
read loop, crosstalk bound, ECO         not made      +33.8 ps      +63.2 ps
crosstalk bound setup, base             +20.5 ps      +20.5 ps      +20.5 ps
crosstalk bound hold, base              +9.2 ps       +6.3 ps       +2.3 ps
top's registers, midway mean, flat      not run       303.3 ps      278.7 ps
top's setup / hold, sign-off            not run       +123.5 /      +121.5 /
                                                      +10.2 ps      +10.2 ps
ECO's setup / hold, sign-off            not made      +117.7 /      +120.3 /
                                                      +8.4 ps       +3.2 ps
ECO cells added, moved                  not made      288, 1        267, 7
top's clock group                       not run       2,100.7 uW    2,057.1 uW
======================================  ============  ============  ============

The ECO's loop cost 148.6 ps on the second layout and 131.2 ps on the third,
so the loop room asked before the ECO is 149 ps, which the kept base passes
with 194.4 ps. On the kept base the ECO removes 72 unused base cells, moves seven and
resizes 49. Its hold at FF, +3.2 ps, is a scan hop between two of its new
flip-flops on leaves 33 ps apart, and the crosstalk bound's hold, +2.3 ps, is
on a scan input into the crossbar, whose registers sit 20 ps after the
slices' latest.
