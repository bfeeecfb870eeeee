# Top-level constraints with one slice's ready flags launched late

source constraints/rx_pma.sdc

# Launch the ready flags of u_pair_0 600 ps after the other registers, which
# the read loop cannot absorb.
set_clock_latency 600 [get_pins {u_pair_0/lane_ready*/CLK}]
