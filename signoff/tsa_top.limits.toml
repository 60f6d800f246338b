# Top level of the reader skew aligner: limits from the specification.
kind = "block"
kit = "asap7"
cells = 20000                      # twice the top's own estimate of 10,000 cells

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; each partition holds 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 3.0     # skew log, as the specification assumes

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets, functional mode
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "pin"                    # the converter launches beside clk_core, so its data counts from that pin

[[timing.port]]
name = "eq_*"
modes = ["func"]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rg_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and estimate latency, from the workload's FIGURE lines
[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 1.99

[[goal]]
figure = "bench_settings_latency_cycles"
max = 96

# Outline at RTL freeze: 2:1 around the partitions placed at their utilization
[[goal]]
figure = "die_area_um2"
max = 45400
