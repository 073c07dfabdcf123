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
