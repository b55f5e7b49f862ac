# Cerise-RPO detector lane: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                          # twice the lane's estimate of 25,000

[limits]
ir_drop_pct = 0.4                      # the lane's share of the 2% drop limit

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 4.0                  # sample bank
fakeram7_64x256 = 1.0                  # target-set SRAM

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.17647                    # 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                       # 100 MHz scan shift
uncertainty_ns = [0.010, 0.035]
