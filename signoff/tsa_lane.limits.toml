# Lane partition, placed four times: limits from the specification.
kind = "block"
kit = "asap7"
cells = 40000                      # twice the lane's estimate of 20,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail; the top holds 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x28 = 2.0      # capture buffer, as the specification assumes

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: lane core at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 6700
