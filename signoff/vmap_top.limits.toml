kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift", "capture", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["req_*", "cpl_*"]
modes = ["func", "capture", "bist"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["nf_*", "fill_*", "wb_*"]
modes = ["func", "capture", "bist"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[goal]]
figure = "bench_translations_per_cycle"
min = 0.95

[[goal]]
figure = "bench_hit_latency_cycles"
max = 19

[[goal]]
figure = "die_area_um2"
max = 155000
