# Receive PMA top level, metal step A1

# Release 1.3.1's metal step, kept out of the build: it runs as
# signoff/rx_pma_a1.toml at commit e82b842.
include = "signoff/rx_pma.limits.toml"
design = "designs/rx_pma_a1.json"

# A1's netlist for the proof is the patched RTL synthesized as the base top
# is; its layout is the base's routed top with spare cells connected.
[files]
synth = "build/metal/synth.v"
def = "build/metal/final/rx_pma.def"
gds = "build/metal/final/rx_pma.gds"

# A1 is made on the base's masks as made: the same cells in the same places,
# fill included, and the same ports, pins, outline and clock tree. Every layer
# named under layers keeps its wires, vias and fill, so that only the other
# masks are made anew.
[frozen]
start = "build/rx_pma/final/rx_pma.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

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
# bench check, which passes without it. The RTL of this build is the copy that
# make patches into build/metal, so the fault is planted there.

# A1 ORs its read of 0x07 into reg_rdata behind the register, so reg_rdata is
# 1 while reg_ack is low. make bench-faults runs +test=resets +seed=11
# +verilator+rand+reset+2 +verilator+seed+11 for it.
[[fault]]
name = "revision_a1_after_register"
build = "patch -s -p1 -d build/metal < tests/cases/bench_faults_a1/revision_a1_after_register.patch"
fails = "bench"

# A1 decodes REVISION from the low three address bits, so 0x0F, 0x7F and 0xFF
# read 1. make bench-faults runs +test=reset_sweep +seed=12 for it.
[[fault]]
name = "revision_a1_low_address_bits"
build = "patch -s -p1 -d build/metal < tests/cases/bench_faults_a1/revision_a1_low_address_bits.patch"
fails = "bench"

# A1 decodes 0x07 without reg_write, so a write to 0x07 is answered with
# reg_rdata 1. make bench-faults runs +test=reset_sweep +seed=12 for it.
[[fault]]
name = "revision_a1_on_write"
build = "patch -s -p1 -d build/metal < tests/cases/bench_faults_a1/revision_a1_on_write.patch"
fails = "bench"
