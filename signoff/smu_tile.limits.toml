kind = "block"
kit = "asap7"
# twice the tile's planned size of 22,000 cells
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

# the frozen outline: 69.66 um square from 58% utilization
[[goal]]
figure = "die_area_um2"
max = 4853
