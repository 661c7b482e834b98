kind = "block"
kit = "asap7"
cells = 60000                  # twice the 30,000-cell estimate

[limits]
ir_drop_pct = 0.8              # the partition's share of the 2% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 2.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709              # 1.41 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.021]
