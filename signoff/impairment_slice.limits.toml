# Impairment slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

# Static IR: the partition's share of the 3% a rail
[limits]
ir_drop_pct = 1.0

# Partitions route and supply on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the static IR analysis
[power]
macro_mw = { fakeram_256x128 = 1.6, fakeram7_256x32 = 0.6 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
