include = "signoff/tbm_slice.limits.toml"
design = "designs/tbm_slice.json"

[files]
synth = "build/tbm_slice/synth/tbm_slice.v"
def = "build/tbm_slice/final/tbm_slice.def"
gds = "build/tbm_slice/final/tbm_slice.gds"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "frame_*"
input_ns = [-0.02, 0.36]
output_ns = [-0.02, 0.54]

[[timing.port]]
name = "rec_*"
input_ns = [0.01, 0.47]
output_ns = [-0.04, 0.49]

[[timing.port]]
name = "ring_in_*"
input_ns = [-0.01, 2.33]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.01, 2.33]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.01, 0.36]
output_ns = [0.01, 0.49]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.01, 2.56]
output_ns = [0.01, 2.68]

[[mode]]
name = "func"
sdc = ["constraints/tbm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbm_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]
