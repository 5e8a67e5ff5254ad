# Policy partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.066
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Outline at RTL freeze: the policy's die from its core at the utilization rule
[[goal]]
figure = "die_area_um2"
max = 33252
