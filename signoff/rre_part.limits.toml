kind = "block"
kit = "asap7"
cells = 48000                  # twice the 24,000-cell estimate for one partition

[limits]
ir_drop_pct = 0.75             # the partition's share of the 2.5% per rail; the top has 1.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 2.5
fakeram7_64x28 = 0.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]
