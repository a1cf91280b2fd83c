include = "signoff/vmap_top.limits.toml"
design = "designs/vmap_top.json"

[vars]
slice = "build/slice"

[files]
synth = "build/top/synthesis/vmap_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# scan, added by the layout flow
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top segment enters a slice and where a chain changes clock"

[[allow]]
what = "unread_input"
names = ["req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]",
  "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]",
  "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]",
  "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "the request word's reserved bits 127 to 106 are ignored, as the interface specification states"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the scan ports and the slices' chain inputs are wired only in the layout. The RTL ties the slices' chain inputs to 0, and the slice proves that it reads them only while scan_en is high, so they are held at 0 in both netlists"

[inserted.hold]
scan_en = 0
"u_slice0/scan_in[0]" = 0
"u_slice0/scan_in[1]" = 0
"u_slice0/scan_in[2]" = 0
"u_slice0/scan_in[3]" = 0
"u_slice1/scan_in[0]" = 0
"u_slice1/scan_in[1]" = 0
"u_slice1/scan_in[2]" = 0
"u_slice1/scan_in[3]" = 0
"u_slice2/scan_in[0]" = 0
"u_slice2/scan_in[1]" = 0
"u_slice2/scan_in[2]" = 0
"u_slice2/scan_in[3]" = 0
"u_slice3/scan_in[0]" = 0
"u_slice3/scan_in[1]" = 0
"u_slice3/scan_in[2]" = 0
"u_slice3/scan_in[3]" = 0

# port budgets of the shift mode, the TAP and scan, with drivers and loads; the other modes' budgets are locked
[[timing.port]]
name = ["req_*", "cpl_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["nf_*", "fill_*", "wb_*"]
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["reg_*", "rst_n"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_pct = [0, 40]
output_pct = [0, 20]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["clk", "reg_clk", "tck"]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# top SRAMs, with the project's behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# the slice's SRAMs, which its views hold
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "vmap_slice"
lef = "$slice/vmap_slice.lef"
gds = "$slice/vmap_slice.gds"
lib = { slow = "$slice/vmap_slice_slow.lib", typical = "$slice/vmap_slice_typical.lib", fast = "$slice/vmap_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vmap_top/vmap_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmap_top/vmap_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vmap_top/vmap_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vmap_top/vmap_top.sdc"]

# resets. In capture the constraints hold both resets inactive, and shift is not searched, so the scan
# modes' bypass of the synchronizers makes no crossing.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "each reset enters its own domain through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the test reset clears the TAP asynchronously and is released while tck is held still"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request"]
reason = "request of the four-phase handshake from reg_clk to clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_write", "u_regport.hold_addr", "u_regport.hold_wdata"]
reason = "held from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.ack", "u_regfile.busy", "u_volume_table.ready"]
reason = "acknowledge, busy and the volume table's ready, from clk to reg_clk"

[[crossing]]
scheme = "qualified"
from = ["answer_rdata"]
reason = "read data held from before the acknowledge rises until the request falls, across a core reset too"

# TAP and memory test
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
reason = "start level from tck to clk, taken on its rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done", "u_bist.pass", "u_bist.fail"]
gated_by = ["u_tap.state"]
reason = "results from clk to tck, each bit through its own two flops, and static while done is high; the TAP's Test-Logic-Reset state clears both stages"

# scan and constant slice outputs
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_slice*.scan_in"]
modes = ["func", "capture", "bist"]
reason = "a chain that leaves reg_clk flops for a slice's clk chain passes a lockup latch; the path carries data only while shifting, when one tester source drives both clocks"

[[crossing]]
scheme = "other"
from = ["u_slice*.nf_addr"]
reason = "the slice ties node address bits 63 to 40 to 0, so its timing view gives those pins no clock; the bits are constant"

[power]
mode = "func"
# bumps, 50 um apart, VDD 25 um off VSS, each over its own M9 strap of the 460 x 326 um die. The columns
# stand symmetric about the die's middle, so that both nets have a column within 30 um of either edge.
sources.VDD = [
    ["M9", 30, 37.5], ["M9", 80, 37.5], ["M9", 130, 37.5], ["M9", 180, 37.5], ["M9", 230, 37.5], ["M9", 280, 37.5], ["M9", 330, 37.5], ["M9", 380, 37.5], ["M9", 430, 37.5],
    ["M9", 30, 87.5], ["M9", 80, 87.5], ["M9", 130, 87.5], ["M9", 180, 87.5], ["M9", 230, 87.5], ["M9", 280, 87.5], ["M9", 330, 87.5], ["M9", 380, 87.5], ["M9", 430, 87.5],
    ["M9", 30, 137.5], ["M9", 80, 137.5], ["M9", 130, 137.5], ["M9", 180, 137.5], ["M9", 230, 137.5], ["M9", 280, 137.5], ["M9", 330, 137.5], ["M9", 380, 137.5], ["M9", 430, 137.5],
    ["M9", 30, 187.5], ["M9", 80, 187.5], ["M9", 130, 187.5], ["M9", 180, 187.5], ["M9", 230, 187.5], ["M9", 280, 187.5], ["M9", 330, 187.5], ["M9", 380, 187.5], ["M9", 430, 187.5],
    ["M9", 30, 237.5], ["M9", 80, 237.5], ["M9", 130, 237.5], ["M9", 180, 237.5], ["M9", 230, 237.5], ["M9", 280, 237.5], ["M9", 330, 237.5], ["M9", 380, 237.5], ["M9", 430, 237.5],
    ["M9", 30, 287.5], ["M9", 80, 287.5], ["M9", 130, 287.5], ["M9", 180, 287.5], ["M9", 230, 287.5], ["M9", 280, 287.5], ["M9", 330, 287.5], ["M9", 380, 287.5], ["M9", 430, 287.5],
]
sources.VSS = [
    ["M9", 5, 12.5], ["M9", 55, 12.5], ["M9", 105, 12.5], ["M9", 155, 12.5], ["M9", 205, 12.5], ["M9", 255, 12.5], ["M9", 305, 12.5], ["M9", 355, 12.5], ["M9", 405, 12.5], ["M9", 455, 12.5],
    ["M9", 5, 62.5], ["M9", 55, 62.5], ["M9", 105, 62.5], ["M9", 155, 62.5], ["M9", 205, 62.5], ["M9", 255, 62.5], ["M9", 305, 62.5], ["M9", 355, 62.5], ["M9", 405, 62.5], ["M9", 455, 62.5],
    ["M9", 5, 112.5], ["M9", 55, 112.5], ["M9", 105, 112.5], ["M9", 155, 112.5], ["M9", 205, 112.5], ["M9", 255, 112.5], ["M9", 305, 112.5], ["M9", 355, 112.5], ["M9", 405, 112.5], ["M9", 455, 112.5],
    ["M9", 5, 162.5], ["M9", 55, 162.5], ["M9", 105, 162.5], ["M9", 155, 162.5], ["M9", 205, 162.5], ["M9", 255, 162.5], ["M9", 305, 162.5], ["M9", 355, 162.5], ["M9", 405, 162.5], ["M9", 455, 162.5],
    ["M9", 5, 212.5], ["M9", 55, 212.5], ["M9", 105, 212.5], ["M9", 155, 212.5], ["M9", 205, 212.5], ["M9", 255, 212.5], ["M9", 305, 212.5], ["M9", 355, 212.5], ["M9", 405, 212.5], ["M9", 455, 212.5],
    ["M9", 5, 262.5], ["M9", 55, 262.5], ["M9", 105, 262.5], ["M9", 155, 262.5], ["M9", 205, 262.5], ["M9", 255, 262.5], ["M9", 305, 262.5], ["M9", 355, 262.5], ["M9", 405, 262.5], ["M9", 455, 262.5],
    ["M9", 5, 312.5], ["M9", 55, 312.5], ["M9", 105, 312.5], ["M9", 155, 312.5], ["M9", 205, 312.5], ["M9", 255, 312.5], ["M9", 305, 312.5], ["M9", 355, 312.5], ["M9", 405, 312.5], ["M9", 455, 312.5],
]
