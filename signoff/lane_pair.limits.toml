# Lane pair partition: the specification's limits (Statement of Work, Targets)
kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]
