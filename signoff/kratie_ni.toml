include = "signoff/kratie_ni.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/kratie_ni.v"
def = "build/flow/final/kratie_ni.def"
gds = "build/flow/final/kratie_ni.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/kratie_ni.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kratie_ni.sdc"]

# the tester's scan interface takes 40% of the period on each side, in both modes
[[timing.port]]
name = "scan_*"
modes = ["shift", "func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# in shift mode the functional ports keep their functional budgets against the 10 ns clocks
[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "slc_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# scan flops replace the plain flops after the floorplan and are stitched after global placement, so the RTL
# has the scan ports with its outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"
