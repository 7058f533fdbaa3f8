kind = "block"
kit = "ihp-sg13g2"
cells = 49000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[goal]]
figure = "die_area_um2"
max = 1.55e6
