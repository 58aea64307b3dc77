kind = "block"
kit = "asap7"
cells = 68000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 9.0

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

[[timing.port]]
name = "s_sum_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "m_rel_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "m_map_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "s_upd_*"
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.25]

[[goal]]
figure = "bench_beats_per_kcycle"
min = 995

[[goal]]
figure = "bench_hit_latency_cycles"
max = 20

[[goal]]
figure = "die_area_um2"
max = 210576
