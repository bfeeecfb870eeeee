# Receive PMA top level
include = "signoff/rx_pma.limits.toml"
design = "design.json"

[files]
synth = "build/rx_pma/synth.v"
def = "build/rx_pma/final/rx_pma.def"
gds = "build/rx_pma/final/rx_pma.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "lane_pair"
lef = "build/lane_pair/views/lane_pair.lef"
gds = "build/lane_pair/final/lane_pair.gds"
lib = { slow = "build/lane_pair/views/lane_pair_slow.lib", fast = "build/lane_pair/views/lane_pair_fast.lib", typical = "build/lane_pair/views/lane_pair_typical.lib" }

[[macro]]
name = "reorder_crossbar"
lef = "build/reorder_crossbar/views/reorder_crossbar.lef"
gds = "build/reorder_crossbar/final/reorder_crossbar.gds"
lib = { slow = "build/reorder_crossbar/views/reorder_crossbar_slow.lib", fast = "build/reorder_crossbar/views/reorder_crossbar_fast.lib", typical = "build/reorder_crossbar/views/reorder_crossbar_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rx_pma.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_pma.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own two-stage synchronizer"

# Budgets of the other mode: the locked limits hold the data ports in func and
# the scan ports in shift, and every port keeps a delay in both modes.
[[timing.port]]
name = ["serdes_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["pcs_*"]
modes = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field is wider than 16 bits, so the upper write data bits are defined by the interface as ignored"

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_config_crossing.acknowledge", "u_register_port.u_register_file.request", "top_rst_n"]
reason = "four-phase request and acknowledge of the configuration handshake, and the core's synchronized reset seen by the register port; each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_register_file.mode_word", "u_register_port.u_register_file.spacing_word", "u_register_port.u_register_file.clear_map_word", "u_register_port.u_register_file.clear_error_word"]
reason = "configuration and clear words, written only while the request is low and taken by the core once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_config_crossing.snapshot_error", "u_register_port.u_config_crossing.snapshot_group", "u_register_port.u_config_crossing.snapshot_lock", "u_register_port.u_config_crossing.snapshot_map"]
reason = "status snapshot, held by the core from its capture until the request falls and copied by the register port once the synchronized acknowledge has risen"

# Planted faults of the bench (tests/cases/bench_faults): each must fail the
# bench check, which passes without it.

# The crossbar never selects physical lane 0 for logical lane 26. make
# bench-faults runs +test=cadence +seed=10 for it.
[[fault]]
patch = "tests/cases/bench_faults/crossbar_lane_in_block.patch"
fails = "bench"

# FIFO 2 of u_pair_3 stays ready when a read takes its last row. make
# bench-faults runs +test=fifo_limits +seed=4 for it.
[[fault]]
patch = "tests/cases/bench_faults/fifo_dry_alone.patch"
fails = "bench"

# FIFO 0 of u_pair_0 never raises fifo_overflow. make bench-faults runs
# +test=fifo_limits +seed=4 for it.
[[fault]]
patch = "tests/cases/bench_faults/fifo_overflow_alone.patch"
fails = "bench"

# The lock unit of PCS lane 4 of u_pair_0 searches in cycles without a
# realigned word. make bench-faults runs +test=lock_loss +seed=6 for it.
[[fault]]
patch = "tests/cases/bench_faults/hunt_between_empty_cycles.patch"
fails = "bench"

# The lock unit of PCS lane 1 of u_pair_2 wraps the offset at 24 for a marker
# found at position 18. make bench-faults runs +test=lock_loss +seed=6 for it.
[[fault]]
patch = "tests/cases/bench_faults/offset_wrap.patch"
fails = "bench"

# FIFO 1 of u_pair_0 starts without lane A's flag after lane B's. make
# bench-faults runs +test=errors +seed=7 for it.
[[fault]]
patch = "tests/cases/bench_faults/pair_lane_b_first.patch"
fails = "bench"

# The first stage of the core reset synchronizer is never reset. make
# bench-faults runs +test=resets +seed=11 +verilator+rand+reset+2
# +verilator+seed+11 for it.
[[fault]]
patch = "tests/cases/bench_faults/reset_first_stage.patch"
fails = "bench"

# The start sequencer of SerDes lane 7 takes a marker seen in WAIT_LOCK and
# runs from WAIT_MARKER at once. make bench-faults runs +test=fifo_limits
# +seed=4 for it.
[[fault]]
patch = "tests/cases/bench_faults/sequencer_marker_at_lock.patch"
fails = "bench"
