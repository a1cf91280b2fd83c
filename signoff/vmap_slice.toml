include = "signoff/vmap_slice.limits.toml"
design = "designs/vmap_slice.json"

[files]
synth = "build/slice/synth/vmap_slice.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# the top's SRAMs, which the slice meets only in the top's testbench
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vmap_slice/vmap_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmap_slice/vmap_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vmap_slice/vmap_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vmap_slice/vmap_slice.sdc"]

# every slice port meets a register of the top across the spine, which takes 60% of the cycle each way
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# the slice's power run drives u_slice0 at its full walk rate with fills
[power]
workload = "test=slice_fill_rate"
