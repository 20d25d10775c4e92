kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[timing]
max_slew_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func", "func_fresh"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift", "shift_fresh"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "func_fresh", "shift", "shift_fresh"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "vin*"
modes = ["func", "func_fresh"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "vout*"
modes = ["func", "func_fresh"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "bus_in_*"
modes = ["func", "func_fresh"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "bus_out_*"
modes = ["func", "func_fresh"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "func_fresh"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "func_fresh"]
output_ns = [0.0, 16.0]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_solve_cycles"
max = 89629

[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
max = 10034100
