include = "signoff/tbm_top.limits.toml"
design = "design.json"

[files]
synth = "build/tbm_top/synth/tbm_top.v"
def = "build/tbm_top/final/tbm_top.def"
gds = "build/tbm_top/final/tbm_top.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]
