kind = "block"
kit = "asap7"
cells = 116000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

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

[[goal]]
figure = "die_area_um2"
max = 29000
