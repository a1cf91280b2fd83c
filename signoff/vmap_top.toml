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

# registers clocked late for the north inputs, as the clock script moved them in this layout; written by
# scripts/checks/exceptions.py offset --write from the final netlist, which own-exceptions-top compares with it
[[timing.offset]]
name = ["u_fetch_final.g_port.u_stage.entry_valid[*", "u_fetch_final.g_port.u_stage.out_data[*",
  "u_fetch_final.g_port.u_stage.out_valid$*", "u_fetch_final.g_port.u_stage.read_select$*",
  "u_fetch_final.g_port.u_stage.write_select$*", "u_fill_router.in_beat[*", "u_fill_router.in_data[*",
  "u_fill_router.in_id[*", "u_fill_router.in_last$*", "u_fill_router.in_valid$*",
  "u_wb_final.g_port.u_stage.entry_valid[*", "u_wb_final.g_port.u_stage.out_data[*",
  "u_wb_final.g_port.u_stage.out_valid$*", "u_wb_final.g_port.u_stage.read_select$*",
  "u_wb_final.g_port.u_stage.write_select$*", "wb_done[*"]
reason = "the 675 registers that the north inputs reach (fill_*, nf_ready, wb_ready) with less setup slack than TOP_LATE_SLACK take their clock one buffer (clkbuf_late_*) after their leaf (flow/top/cts.tcl), so that the wires from the north pins across the northern slice fit the input budgets (runs/top_17_clock_and_grid.rst, runs/top_18_north_inputs.rst); in this layout every bit of each listed register moved"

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
from = ["u_slice*.nf_addr[40]", "u_slice*.nf_addr[41]", "u_slice*.nf_addr[42]", "u_slice*.nf_addr[43]",
  "u_slice*.nf_addr[44]", "u_slice*.nf_addr[45]", "u_slice*.nf_addr[46]", "u_slice*.nf_addr[47]",
  "u_slice*.nf_addr[48]", "u_slice*.nf_addr[49]", "u_slice*.nf_addr[50]", "u_slice*.nf_addr[51]",
  "u_slice*.nf_addr[52]", "u_slice*.nf_addr[53]", "u_slice*.nf_addr[54]", "u_slice*.nf_addr[55]",
  "u_slice*.nf_addr[56]", "u_slice*.nf_addr[57]", "u_slice*.nf_addr[58]", "u_slice*.nf_addr[59]",
  "u_slice*.nf_addr[60]", "u_slice*.nf_addr[61]", "u_slice*.nf_addr[62]", "u_slice*.nf_addr[63]"]
reason = "the slice ties node address bits 63 to 40 to 0, so its timing view gives those pins no clock; the bits are constant"

[power]
mode = "func"
# bumps, 50 um apart, VDD 25 um off VSS, each over its own M9 strap of the 460 x 326 um die. The columns
# stand symmetric about the die's middle, so that both nets have a column within 30 um of either edge. Each
# bump's pad contacts its strap along 16 um, taken as five feed points 4 um apart on the strap's centre line.
# written by scripts/bump_sources.py --pad 16 --points 5
sources.VDD = [
    ["M9", 30, 29.5], ["M9", 30, 33.5], ["M9", 30, 37.5], ["M9", 30, 41.5], ["M9", 30, 45.5],
    ["M9", 80, 29.5], ["M9", 80, 33.5], ["M9", 80, 37.5], ["M9", 80, 41.5], ["M9", 80, 45.5],
    ["M9", 130, 29.5], ["M9", 130, 33.5], ["M9", 130, 37.5], ["M9", 130, 41.5], ["M9", 130, 45.5],
    ["M9", 180, 29.5], ["M9", 180, 33.5], ["M9", 180, 37.5], ["M9", 180, 41.5], ["M9", 180, 45.5],
    ["M9", 230, 29.5], ["M9", 230, 33.5], ["M9", 230, 37.5], ["M9", 230, 41.5], ["M9", 230, 45.5],
    ["M9", 280, 29.5], ["M9", 280, 33.5], ["M9", 280, 37.5], ["M9", 280, 41.5], ["M9", 280, 45.5],
    ["M9", 330, 29.5], ["M9", 330, 33.5], ["M9", 330, 37.5], ["M9", 330, 41.5], ["M9", 330, 45.5],
    ["M9", 380, 29.5], ["M9", 380, 33.5], ["M9", 380, 37.5], ["M9", 380, 41.5], ["M9", 380, 45.5],
    ["M9", 430, 29.5], ["M9", 430, 33.5], ["M9", 430, 37.5], ["M9", 430, 41.5], ["M9", 430, 45.5],
    ["M9", 30, 79.5], ["M9", 30, 83.5], ["M9", 30, 87.5], ["M9", 30, 91.5], ["M9", 30, 95.5],
    ["M9", 80, 79.5], ["M9", 80, 83.5], ["M9", 80, 87.5], ["M9", 80, 91.5], ["M9", 80, 95.5],
    ["M9", 130, 79.5], ["M9", 130, 83.5], ["M9", 130, 87.5], ["M9", 130, 91.5], ["M9", 130, 95.5],
    ["M9", 180, 79.5], ["M9", 180, 83.5], ["M9", 180, 87.5], ["M9", 180, 91.5], ["M9", 180, 95.5],
    ["M9", 230, 79.5], ["M9", 230, 83.5], ["M9", 230, 87.5], ["M9", 230, 91.5], ["M9", 230, 95.5],
    ["M9", 280, 79.5], ["M9", 280, 83.5], ["M9", 280, 87.5], ["M9", 280, 91.5], ["M9", 280, 95.5],
    ["M9", 330, 79.5], ["M9", 330, 83.5], ["M9", 330, 87.5], ["M9", 330, 91.5], ["M9", 330, 95.5],
    ["M9", 380, 79.5], ["M9", 380, 83.5], ["M9", 380, 87.5], ["M9", 380, 91.5], ["M9", 380, 95.5],
    ["M9", 430, 79.5], ["M9", 430, 83.5], ["M9", 430, 87.5], ["M9", 430, 91.5], ["M9", 430, 95.5],
    ["M9", 30, 129.5], ["M9", 30, 133.5], ["M9", 30, 137.5], ["M9", 30, 141.5], ["M9", 30, 145.5],
    ["M9", 80, 129.5], ["M9", 80, 133.5], ["M9", 80, 137.5], ["M9", 80, 141.5], ["M9", 80, 145.5],
    ["M9", 130, 129.5], ["M9", 130, 133.5], ["M9", 130, 137.5], ["M9", 130, 141.5], ["M9", 130, 145.5],
    ["M9", 180, 129.5], ["M9", 180, 133.5], ["M9", 180, 137.5], ["M9", 180, 141.5], ["M9", 180, 145.5],
    ["M9", 230, 129.5], ["M9", 230, 133.5], ["M9", 230, 137.5], ["M9", 230, 141.5], ["M9", 230, 145.5],
    ["M9", 280, 129.5], ["M9", 280, 133.5], ["M9", 280, 137.5], ["M9", 280, 141.5], ["M9", 280, 145.5],
    ["M9", 330, 129.5], ["M9", 330, 133.5], ["M9", 330, 137.5], ["M9", 330, 141.5], ["M9", 330, 145.5],
    ["M9", 380, 129.5], ["M9", 380, 133.5], ["M9", 380, 137.5], ["M9", 380, 141.5], ["M9", 380, 145.5],
    ["M9", 430, 129.5], ["M9", 430, 133.5], ["M9", 430, 137.5], ["M9", 430, 141.5], ["M9", 430, 145.5],
    ["M9", 30, 179.5], ["M9", 30, 183.5], ["M9", 30, 187.5], ["M9", 30, 191.5], ["M9", 30, 195.5],
    ["M9", 80, 179.5], ["M9", 80, 183.5], ["M9", 80, 187.5], ["M9", 80, 191.5], ["M9", 80, 195.5],
    ["M9", 130, 179.5], ["M9", 130, 183.5], ["M9", 130, 187.5], ["M9", 130, 191.5], ["M9", 130, 195.5],
    ["M9", 180, 179.5], ["M9", 180, 183.5], ["M9", 180, 187.5], ["M9", 180, 191.5], ["M9", 180, 195.5],
    ["M9", 230, 179.5], ["M9", 230, 183.5], ["M9", 230, 187.5], ["M9", 230, 191.5], ["M9", 230, 195.5],
    ["M9", 280, 179.5], ["M9", 280, 183.5], ["M9", 280, 187.5], ["M9", 280, 191.5], ["M9", 280, 195.5],
    ["M9", 330, 179.5], ["M9", 330, 183.5], ["M9", 330, 187.5], ["M9", 330, 191.5], ["M9", 330, 195.5],
    ["M9", 380, 179.5], ["M9", 380, 183.5], ["M9", 380, 187.5], ["M9", 380, 191.5], ["M9", 380, 195.5],
    ["M9", 430, 179.5], ["M9", 430, 183.5], ["M9", 430, 187.5], ["M9", 430, 191.5], ["M9", 430, 195.5],
    ["M9", 30, 229.5], ["M9", 30, 233.5], ["M9", 30, 237.5], ["M9", 30, 241.5], ["M9", 30, 245.5],
    ["M9", 80, 229.5], ["M9", 80, 233.5], ["M9", 80, 237.5], ["M9", 80, 241.5], ["M9", 80, 245.5],
    ["M9", 130, 229.5], ["M9", 130, 233.5], ["M9", 130, 237.5], ["M9", 130, 241.5], ["M9", 130, 245.5],
    ["M9", 180, 229.5], ["M9", 180, 233.5], ["M9", 180, 237.5], ["M9", 180, 241.5], ["M9", 180, 245.5],
    ["M9", 230, 229.5], ["M9", 230, 233.5], ["M9", 230, 237.5], ["M9", 230, 241.5], ["M9", 230, 245.5],
    ["M9", 280, 229.5], ["M9", 280, 233.5], ["M9", 280, 237.5], ["M9", 280, 241.5], ["M9", 280, 245.5],
    ["M9", 330, 229.5], ["M9", 330, 233.5], ["M9", 330, 237.5], ["M9", 330, 241.5], ["M9", 330, 245.5],
    ["M9", 380, 229.5], ["M9", 380, 233.5], ["M9", 380, 237.5], ["M9", 380, 241.5], ["M9", 380, 245.5],
    ["M9", 430, 229.5], ["M9", 430, 233.5], ["M9", 430, 237.5], ["M9", 430, 241.5], ["M9", 430, 245.5],
    ["M9", 30, 279.5], ["M9", 30, 283.5], ["M9", 30, 287.5], ["M9", 30, 291.5], ["M9", 30, 295.5],
    ["M9", 80, 279.5], ["M9", 80, 283.5], ["M9", 80, 287.5], ["M9", 80, 291.5], ["M9", 80, 295.5],
    ["M9", 130, 279.5], ["M9", 130, 283.5], ["M9", 130, 287.5], ["M9", 130, 291.5], ["M9", 130, 295.5],
    ["M9", 180, 279.5], ["M9", 180, 283.5], ["M9", 180, 287.5], ["M9", 180, 291.5], ["M9", 180, 295.5],
    ["M9", 230, 279.5], ["M9", 230, 283.5], ["M9", 230, 287.5], ["M9", 230, 291.5], ["M9", 230, 295.5],
    ["M9", 280, 279.5], ["M9", 280, 283.5], ["M9", 280, 287.5], ["M9", 280, 291.5], ["M9", 280, 295.5],
    ["M9", 330, 279.5], ["M9", 330, 283.5], ["M9", 330, 287.5], ["M9", 330, 291.5], ["M9", 330, 295.5],
    ["M9", 380, 279.5], ["M9", 380, 283.5], ["M9", 380, 287.5], ["M9", 380, 291.5], ["M9", 380, 295.5],
    ["M9", 430, 279.5], ["M9", 430, 283.5], ["M9", 430, 287.5], ["M9", 430, 291.5], ["M9", 430, 295.5],
]
sources.VSS = [
    ["M9", 5, 4.5], ["M9", 5, 8.5], ["M9", 5, 12.5], ["M9", 5, 16.5], ["M9", 5, 20.5],
    ["M9", 55, 4.5], ["M9", 55, 8.5], ["M9", 55, 12.5], ["M9", 55, 16.5], ["M9", 55, 20.5],
    ["M9", 105, 4.5], ["M9", 105, 8.5], ["M9", 105, 12.5], ["M9", 105, 16.5], ["M9", 105, 20.5],
    ["M9", 155, 4.5], ["M9", 155, 8.5], ["M9", 155, 12.5], ["M9", 155, 16.5], ["M9", 155, 20.5],
    ["M9", 205, 4.5], ["M9", 205, 8.5], ["M9", 205, 12.5], ["M9", 205, 16.5], ["M9", 205, 20.5],
    ["M9", 255, 4.5], ["M9", 255, 8.5], ["M9", 255, 12.5], ["M9", 255, 16.5], ["M9", 255, 20.5],
    ["M9", 305, 4.5], ["M9", 305, 8.5], ["M9", 305, 12.5], ["M9", 305, 16.5], ["M9", 305, 20.5],
    ["M9", 355, 4.5], ["M9", 355, 8.5], ["M9", 355, 12.5], ["M9", 355, 16.5], ["M9", 355, 20.5],
    ["M9", 405, 4.5], ["M9", 405, 8.5], ["M9", 405, 12.5], ["M9", 405, 16.5], ["M9", 405, 20.5],
    ["M9", 455, 4.5], ["M9", 455, 8.5], ["M9", 455, 12.5], ["M9", 455, 16.5], ["M9", 455, 20.5],
    ["M9", 5, 54.5], ["M9", 5, 58.5], ["M9", 5, 62.5], ["M9", 5, 66.5], ["M9", 5, 70.5],
    ["M9", 55, 54.5], ["M9", 55, 58.5], ["M9", 55, 62.5], ["M9", 55, 66.5], ["M9", 55, 70.5],
    ["M9", 105, 54.5], ["M9", 105, 58.5], ["M9", 105, 62.5], ["M9", 105, 66.5], ["M9", 105, 70.5],
    ["M9", 155, 54.5], ["M9", 155, 58.5], ["M9", 155, 62.5], ["M9", 155, 66.5], ["M9", 155, 70.5],
    ["M9", 205, 54.5], ["M9", 205, 58.5], ["M9", 205, 62.5], ["M9", 205, 66.5], ["M9", 205, 70.5],
    ["M9", 255, 54.5], ["M9", 255, 58.5], ["M9", 255, 62.5], ["M9", 255, 66.5], ["M9", 255, 70.5],
    ["M9", 305, 54.5], ["M9", 305, 58.5], ["M9", 305, 62.5], ["M9", 305, 66.5], ["M9", 305, 70.5],
    ["M9", 355, 54.5], ["M9", 355, 58.5], ["M9", 355, 62.5], ["M9", 355, 66.5], ["M9", 355, 70.5],
    ["M9", 405, 54.5], ["M9", 405, 58.5], ["M9", 405, 62.5], ["M9", 405, 66.5], ["M9", 405, 70.5],
    ["M9", 455, 54.5], ["M9", 455, 58.5], ["M9", 455, 62.5], ["M9", 455, 66.5], ["M9", 455, 70.5],
    ["M9", 5, 104.5], ["M9", 5, 108.5], ["M9", 5, 112.5], ["M9", 5, 116.5], ["M9", 5, 120.5],
    ["M9", 55, 104.5], ["M9", 55, 108.5], ["M9", 55, 112.5], ["M9", 55, 116.5], ["M9", 55, 120.5],
    ["M9", 105, 104.5], ["M9", 105, 108.5], ["M9", 105, 112.5], ["M9", 105, 116.5], ["M9", 105, 120.5],
    ["M9", 155, 104.5], ["M9", 155, 108.5], ["M9", 155, 112.5], ["M9", 155, 116.5], ["M9", 155, 120.5],
    ["M9", 205, 104.5], ["M9", 205, 108.5], ["M9", 205, 112.5], ["M9", 205, 116.5], ["M9", 205, 120.5],
    ["M9", 255, 104.5], ["M9", 255, 108.5], ["M9", 255, 112.5], ["M9", 255, 116.5], ["M9", 255, 120.5],
    ["M9", 305, 104.5], ["M9", 305, 108.5], ["M9", 305, 112.5], ["M9", 305, 116.5], ["M9", 305, 120.5],
    ["M9", 355, 104.5], ["M9", 355, 108.5], ["M9", 355, 112.5], ["M9", 355, 116.5], ["M9", 355, 120.5],
    ["M9", 405, 104.5], ["M9", 405, 108.5], ["M9", 405, 112.5], ["M9", 405, 116.5], ["M9", 405, 120.5],
    ["M9", 455, 104.5], ["M9", 455, 108.5], ["M9", 455, 112.5], ["M9", 455, 116.5], ["M9", 455, 120.5],
    ["M9", 5, 154.5], ["M9", 5, 158.5], ["M9", 5, 162.5], ["M9", 5, 166.5], ["M9", 5, 170.5],
    ["M9", 55, 154.5], ["M9", 55, 158.5], ["M9", 55, 162.5], ["M9", 55, 166.5], ["M9", 55, 170.5],
    ["M9", 105, 154.5], ["M9", 105, 158.5], ["M9", 105, 162.5], ["M9", 105, 166.5], ["M9", 105, 170.5],
    ["M9", 155, 154.5], ["M9", 155, 158.5], ["M9", 155, 162.5], ["M9", 155, 166.5], ["M9", 155, 170.5],
    ["M9", 205, 154.5], ["M9", 205, 158.5], ["M9", 205, 162.5], ["M9", 205, 166.5], ["M9", 205, 170.5],
    ["M9", 255, 154.5], ["M9", 255, 158.5], ["M9", 255, 162.5], ["M9", 255, 166.5], ["M9", 255, 170.5],
    ["M9", 305, 154.5], ["M9", 305, 158.5], ["M9", 305, 162.5], ["M9", 305, 166.5], ["M9", 305, 170.5],
    ["M9", 355, 154.5], ["M9", 355, 158.5], ["M9", 355, 162.5], ["M9", 355, 166.5], ["M9", 355, 170.5],
    ["M9", 405, 154.5], ["M9", 405, 158.5], ["M9", 405, 162.5], ["M9", 405, 166.5], ["M9", 405, 170.5],
    ["M9", 455, 154.5], ["M9", 455, 158.5], ["M9", 455, 162.5], ["M9", 455, 166.5], ["M9", 455, 170.5],
    ["M9", 5, 204.5], ["M9", 5, 208.5], ["M9", 5, 212.5], ["M9", 5, 216.5], ["M9", 5, 220.5],
    ["M9", 55, 204.5], ["M9", 55, 208.5], ["M9", 55, 212.5], ["M9", 55, 216.5], ["M9", 55, 220.5],
    ["M9", 105, 204.5], ["M9", 105, 208.5], ["M9", 105, 212.5], ["M9", 105, 216.5], ["M9", 105, 220.5],
    ["M9", 155, 204.5], ["M9", 155, 208.5], ["M9", 155, 212.5], ["M9", 155, 216.5], ["M9", 155, 220.5],
    ["M9", 205, 204.5], ["M9", 205, 208.5], ["M9", 205, 212.5], ["M9", 205, 216.5], ["M9", 205, 220.5],
    ["M9", 255, 204.5], ["M9", 255, 208.5], ["M9", 255, 212.5], ["M9", 255, 216.5], ["M9", 255, 220.5],
    ["M9", 305, 204.5], ["M9", 305, 208.5], ["M9", 305, 212.5], ["M9", 305, 216.5], ["M9", 305, 220.5],
    ["M9", 355, 204.5], ["M9", 355, 208.5], ["M9", 355, 212.5], ["M9", 355, 216.5], ["M9", 355, 220.5],
    ["M9", 405, 204.5], ["M9", 405, 208.5], ["M9", 405, 212.5], ["M9", 405, 216.5], ["M9", 405, 220.5],
    ["M9", 455, 204.5], ["M9", 455, 208.5], ["M9", 455, 212.5], ["M9", 455, 216.5], ["M9", 455, 220.5],
    ["M9", 5, 254.5], ["M9", 5, 258.5], ["M9", 5, 262.5], ["M9", 5, 266.5], ["M9", 5, 270.5],
    ["M9", 55, 254.5], ["M9", 55, 258.5], ["M9", 55, 262.5], ["M9", 55, 266.5], ["M9", 55, 270.5],
    ["M9", 105, 254.5], ["M9", 105, 258.5], ["M9", 105, 262.5], ["M9", 105, 266.5], ["M9", 105, 270.5],
    ["M9", 155, 254.5], ["M9", 155, 258.5], ["M9", 155, 262.5], ["M9", 155, 266.5], ["M9", 155, 270.5],
    ["M9", 205, 254.5], ["M9", 205, 258.5], ["M9", 205, 262.5], ["M9", 205, 266.5], ["M9", 205, 270.5],
    ["M9", 255, 254.5], ["M9", 255, 258.5], ["M9", 255, 262.5], ["M9", 255, 266.5], ["M9", 255, 270.5],
    ["M9", 305, 254.5], ["M9", 305, 258.5], ["M9", 305, 262.5], ["M9", 305, 266.5], ["M9", 305, 270.5],
    ["M9", 355, 254.5], ["M9", 355, 258.5], ["M9", 355, 262.5], ["M9", 355, 266.5], ["M9", 355, 270.5],
    ["M9", 405, 254.5], ["M9", 405, 258.5], ["M9", 405, 262.5], ["M9", 405, 266.5], ["M9", 405, 270.5],
    ["M9", 455, 254.5], ["M9", 455, 258.5], ["M9", 455, 262.5], ["M9", 455, 266.5], ["M9", 455, 270.5],
    ["M9", 5, 304.5], ["M9", 5, 308.5], ["M9", 5, 312.5], ["M9", 5, 316.5], ["M9", 5, 320.5],
    ["M9", 55, 304.5], ["M9", 55, 308.5], ["M9", 55, 312.5], ["M9", 55, 316.5], ["M9", 55, 320.5],
    ["M9", 105, 304.5], ["M9", 105, 308.5], ["M9", 105, 312.5], ["M9", 105, 316.5], ["M9", 105, 320.5],
    ["M9", 155, 304.5], ["M9", 155, 308.5], ["M9", 155, 312.5], ["M9", 155, 316.5], ["M9", 155, 320.5],
    ["M9", 205, 304.5], ["M9", 205, 308.5], ["M9", 205, 312.5], ["M9", 205, 316.5], ["M9", 205, 320.5],
    ["M9", 255, 304.5], ["M9", 255, 308.5], ["M9", 255, 312.5], ["M9", 255, 316.5], ["M9", 255, 320.5],
    ["M9", 305, 304.5], ["M9", 305, 308.5], ["M9", 305, 312.5], ["M9", 305, 316.5], ["M9", 305, 320.5],
    ["M9", 355, 304.5], ["M9", 355, 308.5], ["M9", 355, 312.5], ["M9", 355, 316.5], ["M9", 355, 320.5],
    ["M9", 405, 304.5], ["M9", 405, 308.5], ["M9", 405, 312.5], ["M9", 405, 316.5], ["M9", 405, 320.5],
    ["M9", 455, 304.5], ["M9", 455, 308.5], ["M9", 455, 312.5], ["M9", 455, 316.5], ["M9", 455, 320.5],
]
