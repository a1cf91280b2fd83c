include = "signoff/vmap_slice.limits.toml"
design = "designs/vmap_slice.json"

[files]
synth = "build/slice/synth/vmap_slice.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

# scan, added by the layout flow
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan chain, open while clk is low"

[[allow]]
what = "constant_output"
names = ["nf_addr[40]", "nf_addr[41]", "nf_addr[42]", "nf_addr[43]", "nf_addr[44]", "nf_addr[45]", "nf_addr[46]",
  "nf_addr[47]", "nf_addr[48]", "nf_addr[49]", "nf_addr[50]", "nf_addr[51]", "nf_addr[52]", "nf_addr[53]",
  "nf_addr[54]", "nf_addr[55]", "nf_addr[56]", "nf_addr[57]", "nf_addr[58]", "nf_addr[59]", "nf_addr[60]",
  "nf_addr[61]", "nf_addr[62]", "nf_addr[63]"]
reason = "node addresses are 40 bits wide, and the fetch link carries them zero-extended to 64"

[[allow]]
what = "unread_input"
names = ["dsp_data[8]", "test_mode"]
reason = "with one bank a slice, the dispatch word's bank bit is always 0; the slice's resets arrive synchronized from the top and its clock gates take scan_en, so test_mode is declared for the test interface only"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the scan ports are wired only in the layout"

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
