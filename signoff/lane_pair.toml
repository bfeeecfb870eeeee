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
