kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
ir_drop_pct = 2.0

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

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"
max = 1812100
