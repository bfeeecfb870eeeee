# Receive PMA top level, ECO revision
include = "signoff/rx_pma.limits.toml"
design = "designs/rx_pma_eco.json"

# The ECO's netlist is the patched RTL synthesized as the base top is.
[files]
synth = "build/eco/synth.v"
def = "build/eco/final/rx_pma.def"
gds = "build/eco/final/rx_pma.gds"

# The ECO edits the base's routed layout, whose pins, outline, placement and
# clock tree stay.
[frozen]
start = "build/rx_pma/final/rx_pma.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_read_control.group_bits*",
  "u_read_control.stall_flags*",
  "u_register_port.u_config_crossing.snapshot_stall*",
  "u_register_port.u_config_crossing.clear_stall_held*",
  "u_register_port.u_register_file.clear_stall_word*",
  # removed cells: written by eco/flow/frozen_except.py from the ECO's removed_cells.txt
  "_07926_",
  "_07927_",
  "_08061_",
  "_08062_",
  "_08065_",
  "_08066_",
  "_08067_",
  "_08074_",
  "_08075_",
  "_08080_",
  "_08081_",
  "_08082_",
  "_08085_",
  "_08086_",
  "_08087_",
  "_08090_",
  "_08091_",
  "_08092_",
  "_08095_",
  "_08096_",
  "_08097_",
  "_08100_",
  "_08101_",
  "_08102_",
  "_08105_",
  "_08435_",
  "_08492_",
  "_08494_",
  "_08496_",
  "_08497_",
  "_08498_",
  "_08499_",
  "_08500_",
  "_08501_",
  "_08502_",
  "_08503_",
  "_08504_",
  "_08518_",
  "_08546_",
  "_08592_",
  "_08610_",
  "_08626_",
  "_08628_",
  "_08631_",
  "_08632_",
  "_08635_",
  "_08638_",
  "_08639_",
  "_08641_",
  "_08642_",
  "_08644_",
  "_08645_",
  "_08648_",
  "_08651_",
  "_08652_",
  "_08653_",
  "_08654_",
  "_08656_",
  "_08658_",
  "_08660_",
  "_08661_",
  "_08662_",
  "_08664_",
  "_08666_",
  "_08667_",
  "_08668_",
  "_08669_",
  "_08672_",
  "hold7226",
  "load_slew7115",
  "remap7070",
  "remap7072",
  "remap7073",
  "remap7076",
  "remap7078",
  "remap7079",
  "remap7080",
  "remap7081",
  "remap7091",
  "remap7094",
  "remap7095",
  "remap7096",
  # end of the removed cells
]
reason = "the flip-flops that the ECO adds, the group bits and the stall flags of read_control and the stall word, clear and snapshot of the register port, join existing leaves of the clock tree, and no clock cell is added or moved; the base cells named after them are those that the new logic no longer uses, which the ECO removes without moving any other cell"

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
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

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
from = ["u_register_port.u_register_file.mode_word", "u_register_port.u_register_file.spacing_word", "u_register_port.u_register_file.clear_map_word", "u_register_port.u_register_file.clear_error_word", "u_register_port.u_register_file.clear_stall_word"]
reason = "configuration and clear words, written only while the request is low and taken by the core once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_config_crossing.snapshot_error", "u_register_port.u_config_crossing.snapshot_group", "u_register_port.u_config_crossing.snapshot_lock", "u_register_port.u_config_crossing.snapshot_map", "u_register_port.u_config_crossing.snapshot_stall"]
reason = "status snapshot, held by the core from its capture until the request falls and copied by the register port once the synchronized acknowledge has risen"
