kind = "block"
kit = "asap7"
cells = 44000                  # twice the 22,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.2              # the top's share of the 2% per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 1.5

# CLOCKS
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.418              # AXI4-Lite clock, clk divided by two
uncertainty_ns = [0.008, 0.021]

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

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["q0_*", "q1_*", "q2_*", "q3_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ldret_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT, from the workload run of the top testbench
[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 25

[[goal]]
figure = "bench_conflict_free_accept_pct"
min = 100
