Core reset release at both speed grades
=======================================

Release 1.3's bench missed the planted fault ``reset_first_stage`` at
0.888 ns and caught it at 0.941 ns. With the first stage of the core reset
synchronizer never reset, the core leaves reset one edge early. This record
traces the miss in the waveforms of the resets run, before the bench was
changed.

Run
---

``tb/reset_trace.sh`` builds the bench in the simulator that the sign-off
uses, with a waveform dump of the bench, the top and its first level of
instances, runs ``+test=resets +seed=11 +verilator+rand+reset+2
+verilator+seed+11`` at each period given, and prints every release of
``rst_n`` from the dump with ``tb/reset_trace.py``. It ran at commit
fc015f0, whose bench is release 1.3's, with the fault and without it::

    tb/reset_trace.sh --fault tests/cases/bench_faults/reset_first_stage.patch 0.888 0.941
    tb/reset_trace.sh 0.888 0.941

The run with the fault passes at 0.888 ns and fails at 0.941 ns, as in the
release run (``cycle 4609: pcs_valid[0] expected 1, seen 0``).

What the waveforms show
-----------------------

The first core reset in traffic is the one that the bench compares cycle by
cycle. In the tables, ``valid in`` is ``serdes_valid`` as the core samples it
at the edge, ``staged`` is the input stage's valid after the edge, and P1 is
the first rising edge after ``rst_n`` rises. Without the fault, at 0.888 ns,
the core takes its first word at P4, as the specification says::

    release 1: rst_n rises at 2371.100 ns, 584 ps after a rising clock edge (period 888 ps)
      edge  time (ns)  cycle  valid in  stage1 stage2  top_rst_n  staged  model_reset
      P1     2371.404    2671        ff       1       0          0      00            1
      P2     2372.292    2672        df       1       1          0      00            1
      P3     2373.180    2673        7d       1       1          1      00            1
      P4     2374.068    2674        b3       1       1          1      b3            0

With the fault, ``stage1`` holds 1 through the reset, ``stage2`` rises at P1,
and the core takes the word of P3 as well. At 0.888 ns that word is valid on
six of the eight lanes (``7d``)::

      P1     2371.404    2671        ff       1       1          0      00            1
      P2     2372.292    2672        df       1       1          1      00            1
      P3     2373.180    2673        7d       1       1          1      7d            1
      P4     2374.068    2674        b3       1       1          1      b3            0

At 0.941 ns the reset ends at another phase of the word cadence, 108 ps after
an edge, and the word of P3 is valid on all eight lanes (``ff``)::

      P1     2484.710    2641        3b       1       1          0      00            1
      P2     2485.651    2642        e6       1       1          1      00            1
      P3     2486.592    2643        ff       1       1          1      ff            1
      P4     2487.533    2644        df       1       1          1      df            0

So at both periods the faulty core takes one word more than the model on
most lanes. The reason that nothing shows at 0.888 ns lies downstream. An
extra 128-bit word moves a lane's stream by 28 bits against the gearbox's
100-bit words, and so by 7 bits on each PCS lane. Whether that moves the
lane's marker flag depends on where the marker falls in the 25-bit words and
on the gearbox's underruns. It moves by one cycle either way, or not at all.
The first ``marker_seen`` of each lane after this release, in cycles:

====  ==========  ==========  ==========  ==========
lane  0.888 ns    0.888 ns    0.941 ns    0.941 ns
      design      fault       design      fault
====  ==========  ==========  ==========  ==========
0     4121        4121        4093        4094
1     4094        4094        4065        4066
2     4092        4091        4063        4064
3     4120        4119        4091        4091
4     4095        4096        4068        4068
5     4120        4120        4092        4091
6     4119        4118        4091        4091
7     4096        4096        4068        4068
====  ==========  ==========  ==========  ==========

The group waits 128 cycles after its first marker and then reads once every
FIFO has its first row, so the first read, and with it every cycle of
``pcs_valid``, follows the latest lane, here lane 0. At 0.888 ns lane 2's
earlier marker moved ``deskew_restart`` one cycle earlier (4220 against
4221), which no port shows, and lane 0's marker stayed at cycle 4121. The
groups started at cycle 4637 with and without the fault, and every compared
output was equal. At 0.941 ns lane 0's marker came one cycle later, the first
read with it, and the bench saw ``pcs_valid`` low where the model had it high
at cycle 4609.

Lanes 1 and 7, whose P3 word was not valid at 0.888 ns, moved no marker, so
the explanation in the plan, that the early cycle carries no word at 0.888 ns,
does not hold: it carried words on six lanes. The early release changes a
port only where the lane that sets the first read moves its marker, which
depends on the lane's stream against the gearbox and not only on the
cadence. The other core resets of the run did not catch it either: the
second one is not compared cycle by cycle, and the transmitter is paused
across the last.

The same waveforms at 0.888 ns show that ``pcs_valid`` first leaves the
model at cycle 5168, inside the second reset, where the bench does not
compare.

Fix
---

The bench now probes every core reset (``release_core_reset`` and
``check_release_probe`` in the testbench). A burst of 20 words from an empty
gearbox is the shortest that overflows it. From the second edge after the
release, the transmitter sends a random word in every cycle: 20 words from
P4 on lanes chosen at random and 19 on the others, then holds until the
gearboxes have drained, then sends six more, so that every lane has taken 25
words (3,200 bits) and its gearbox is empty. A core that takes its first
word one edge early overflows every lane, and one that takes it one edge
late overflows none, so the ``ERROR`` read after the probe differs from the
expected lanes in both cases, whatever the cadence and the streams. Every
reset edge now comes a quarter period after a rising edge, and every wait in
core cycles follows the run's period.

Result
------

``tb/run_release_sweep.sh`` (``make bench-release-sweep``) runs the resets
run with its first reset in traffic moved by 0 to 31 cycles, one whole
cadence of 32 cycles, at both periods, on the design, on the planted fault,
and on a core released one edge late
(``tests/cases/reset_release/third_stage.patch``). It gave the same result
on the bench of commit 5f8c744 and on release 1.3.1's bench (commit 9b53693,
with the survivors' stimulus):

==========  ==================  ======================  =====================
period      design passes       one edge early caught   one edge late caught
==========  ==================  ======================  =====================
0.888 ns    32 of 32            32 of 32                32 of 32
0.941 ns    32 of 32            32 of 32                32 of 32
==========  ==================  ======================  =====================

A fault counts as caught only where the probe of the moved reset itself
fails (``release probe 1``). With the fault, the resets run and the reset
sweep run fail at both periods, and so does every run that resets the core
with the transmitter paused.
