kind = "block"
kit = "asap7"
cells = 74000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 9.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "die_area_um2"
max = 18480
