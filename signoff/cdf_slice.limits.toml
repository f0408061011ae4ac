kind = "block"
kit = "asap7"
cells = 52000                      # twice the specification's estimate of 26,000 cells

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.48                 # the slice's 0.6% of the 3% at 1.25x peak power, scaled to the workload's 1.0x

[routing]
top_layer = "M6"
top_supply_layer = "M6"
