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
  "_07899_",
  "_07900_",
  "_07939_",
  "_07940_",
  "_08087_",
  "_08098_",
  "_08099_",
  "_08118_",
  "_08120_",
  "_08530_",
  "_08532_",
  "_08533_",
  "_08534_",
  "_08535_",
  "_08536_",
  "_08538_",
  "_08539_",
  "_08540_",
  "_08541_",
  "_08542_",
  "_08543_",
  "_08544_",
  "_08557_",
  "_08558_",
  "_08569_",
  "_08583_",
  "_08597_",
  "_08598_",
  "_08612_",
  "_08613_",
  "_08614_",
  "_08616_",
  "_08617_",
  "_08619_",
  "_08631_",
  "_08632_",
  "_08633_",
  "_08648_",
  "_08649_",
  "_08650_",
  "_08669_",
  "_08670_",
  "_08673_",
  "_08674_",
  "_08675_",
  "_08676_",
  "_08677_",
  "_08678_",
  "_08679_",
  "_08680_",
  "_08681_",
  "_08682_",
  "_08683_",
  "_08684_",
  "_08685_",
  "_08686_",
  "_08688_",
  "_08689_",
  "_08690_",
  "_08691_",
  "_08692_",
  "_08693_",
  "_08694_",
  "_08695_",
  "_08696_",
  "_08697_",
  "_08698_",
  "_08699_",
  "_08700_",
  "_08704_",
  "remap8018",
  "remap8019",
  # moved cells
  "_07357_",
  "_07624_",
  "_07889_",
  "_08701_",
  "_08709_",
  "load_slew6881",
  "remap8026",
  # end of the removed cells
]
reason = "the flip-flops that the ECO adds, the group bits and the stall flags of read_control and the stall word, clear and snapshot of the register port, join existing leaves of the clock tree, and no clock cell is added or moved; the base cells named after them are those that the new logic no longer uses, which the ECO removes, and those under moved cells are base cells that the ECO's legalization shifts to make room for its new cells, each counted in the bound of 300 cells added or moved"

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
from = ["u_register_port.u_register_file.mode_word", "u_register_port.u_register_file.spacing_word", "u_register_port.u_register_file.clear_map_word", "u_register_port.u_register_file.clear_error_word", "u_register_port.u_register_file.clear_stall_word"]
reason = "configuration and clear words, written only while the request is low and taken by the core once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_config_crossing.snapshot_error", "u_register_port.u_config_crossing.snapshot_group", "u_register_port.u_config_crossing.snapshot_lock", "u_register_port.u_config_crossing.snapshot_map", "u_register_port.u_config_crossing.snapshot_stall"]
reason = "status snapshot, held by the core from its capture until the request falls and copied by the register port once the synchronized acknowledge has risen"

# Planted faults of the bench (tests/cases/bench_faults): each must fail the
# bench check, which passes without it. The RTL of this build is the copy that
# make patches into build/eco, so the fault is planted there.

# The ECO revision's REVISION reads 0x11, its metal step bit tied high. make
# bench-faults runs +test=mode_write +seed=5 for it.
[[fault]]
name = "revision_eco_0x11"
build = "patch -s -p1 -d build/eco < tests/cases/bench_faults/revision_eco_0x11.patch"
fails = "bench"
