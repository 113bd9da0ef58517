include = "signoff/tbm_slice.limits.toml"
design = "designs/tbm_slice.json"

[files]
synth = "build/tbm_slice/synth/tbm_slice.v"
def = "build/tbm_slice/final/tbm_slice.def"
gds = "build/tbm_slice/final/tbm_slice.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]
