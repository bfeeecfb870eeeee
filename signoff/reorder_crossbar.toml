# Reorder crossbar partition
include = "signoff/reorder_crossbar.limits.toml"
design = "designs/reorder_crossbar.json"

[files]
synth = "build/reorder_crossbar/synth.v"
def = "build/reorder_crossbar/final/reorder_crossbar.def"
gds = "build/reorder_crossbar/final/reorder_crossbar.gds"

# The bench runs the whole top, so the slices' SRAMs need their model here.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/reorder_crossbar.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reorder_crossbar.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# Port budgets from the top's floorplan, as the specification derives them.
[[timing.port]]
name = ["ram_rdata*"]
input_ns = [0.04, 0.580]

[[timing.port]]
name = ["lane_number*"]
input_ns = [0.04, 0.400]

[[timing.port]]
name = ["core_rst_n", "mode*"]
input_ns = [0.04, 0.335]

[[timing.port]]
name = ["xbar_data*"]
output_ns = [0.0, 0.405]

[[timing.port]]
name = ["map_error*"]
output_ns = [0.0, 0.730]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
