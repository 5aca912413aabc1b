kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"
