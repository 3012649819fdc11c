kind = "block"
kit = "asap7"
cells = 34000                  # twice the 17,000-cell estimate for the top's own logic

[limits]
ir_drop_pct = 1.75             # the top's share of the 2.5% per rail; a partition has 0.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 2.5
fakeram_256x64 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0               # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Fabric budget, 40% of the period, is the default for every port in every mode.
# It is written for all modes so that the ECO revision can tighten the fabric ports.
[[timing.port]]
name = ["*"]
modes = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mem*"]
modes = ["func"]
input_pct = [0.0, 45.0]        # 410 ps
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 50.0]        # 5 ns of the 10 ns APB period
output_pct = [0.0, 50.0]

[[goal]]
figure = "bench_read_line_cycles"
max = 4.0                      # one read line every four cycles, sustained

[[goal]]
figure = "bench_max_read_issue_cycles"
max = 9                        # relaxed read flit to its memory port

[[goal]]
figure = "bench_max_line_return_cycles"
max = 11                       # a line's last sector to its first response flit
