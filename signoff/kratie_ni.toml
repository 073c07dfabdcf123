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

# the tester's scan interface takes 40% of the 10 ns shift period on each side
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
