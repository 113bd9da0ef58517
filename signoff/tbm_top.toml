include = "signoff/tbm_top.limits.toml"
design = "design.json"

[files]
synth = "build/tbm_top/synth/tbm_top.v"
def = "build/tbm_top/final/tbm_top.def"
gds = "build/tbm_top/final/tbm_top.gds"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "cap*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.8]

[[mode]]
name = "func"
sdc = ["constraints/tbm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbm_top_shift.sdc"]

[[macro]]
name = "tbm_slice"
lef = "build/tbm_slice/tbm_slice.lef"
model = ["rtl/slice/tbm_slice.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]
