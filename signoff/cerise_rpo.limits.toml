# Cerise-RPO top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                          # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 1.6                      # the top's share of the 2% drop limit

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.17647                 # crossings between clk and pclk

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.17647                    # 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0                        # 200 MHz APB
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

[[timing.port]]
name = ["smp_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_window_cycles"         # one window of 4,096 samples, eight points
max = 4150

[[goal]]
figure = "bench_turnaround_cycles"     # last window sample in to the next pass's first
max = 54
