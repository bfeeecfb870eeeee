First placement of every level
==============================

Every level was placed on its floorplan after synthesis at the required
clock, with scan flip-flops swapped in, clock gates, 5% OCV, the SRAM's extra
10% and 30 ps of setup uncertainty, with ideal clocks, at commit a63fcae. The
target was a setup WNS no worse than -47 ps.

================  ========  =====  =========================================  ==============  =====
level             WNS       TNS    worst path                                 placed cells    SLVT
================  ========  =====  =========================================  ==============  =====
lane_pair         +19.0 ps  0      SRAM ``rdata_out`` to ``ram_rdata[156]``    17,317          4.0%
reorder_crossbar  +32.0 ps  0      ``ram_rdata[48]`` to ``lane_in[48]``        24,535          2.5%
rx_pma            +73.6 ps  0      ``scan_out`` ports in func                  15,574 own      0.0%
================  ========  =====  =========================================  ==============  =====

The read loop, timed at the top through the partitions' placed abstracts,
had +213.4 ps from ``u_pair_0`` back to ``u_pair_0``. The source slice took
123.5 ps of its 180 ps budget and the sink 158.8 ps of 230 ps, while the top's
share was about 415 ps against 260 ps, spent in the 8-input AND of
``read_control`` and the repair buffers of the long route. The loop met the
period with room, so no restructuring of the loop followed.

One restructuring came before this placement. In the first synthesis of the
slice, the path from ``deskew_restart`` through the FIFO's clear, the
ready-if-read value and ``ready`` to ``lane_ready`` was 131 ps short, and the
synthesizer had merged ``read_pointer + read_enable`` into one incrementer, so
that ``read_enable`` ran through six gate levels. The next values of the read
pointer, the level and the ready flag were computed for both values of
``read_enable`` and kept as separate nets, so that ``read_enable`` drives only
a final multiplexer. After that change the slice met timing in synthesis and
placed with +19.0 ps.

After routing, the loop's worst flat slack was +96.7 ps at the slow corner,
from ``make check-flat-timing`` on the routed levels.

Those figures are estimates where they rest on the SRAM's typical-only view.
