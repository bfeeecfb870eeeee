# Reorder crossbar partition
include = "signoff/reorder_crossbar.limits.toml"
design = "designs/reorder_crossbar.json"

[files]
synth = "build/reorder_crossbar/synth.v"
def = "build/reorder_crossbar/final/reorder_crossbar.def"
gds = "build/reorder_crossbar/final/reorder_crossbar.gds"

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
