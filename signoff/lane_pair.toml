# Lane-pair slice partition
include = "signoff/lane_pair.limits.toml"
design = "designs/lane_pair.json"

[files]
synth = "build/lane_pair/synth.v"
def = "build/lane_pair/final/lane_pair.def"
gds = "build/lane_pair/final/lane_pair.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lane_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_pair.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# Port budgets from the top's floorplan and the read loop's split, as the
# specification derives them.
[[timing.port]]
name = ["read_enable*"]
input_ns = [0.04, 0.570]

[[timing.port]]
name = ["serdes_*"]
input_ns = [0.04, 0.415]

[[timing.port]]
name = ["core_rst_n", "spacing*", "relock", "deskew_restart*"]
input_ns = [0.04, 0.485]

[[timing.port]]
name = ["lane_ready*"]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["ram_rdata*"]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["marker_seen*", "lock*", "lane_number*", "gearbox_overflow*", "fifo_overflow*", "pair_error*"]
output_ns = [0.0, 0.700]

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
