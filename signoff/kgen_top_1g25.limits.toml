# Falster-KGEN top level, 1.25 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the planned 15,000 of the spine

[limits]
ir_drop_pct = 2.5              # the top share of 3%

[routing]
top_layer = "M7"

[power]
macro_mw.lookaside_phy = 56.25   # the 45 mW at 1.0 GHz, scaled with the clock

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Ports in functional mode: the 1.0 GHz grade's shares of the period
[[timing.port]]
name = ["tuple*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["result*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_partition_mkeys_per_s"
min = 312.5

[[goal]]
figure = "bench_key_latency_cycles"
max = 14

[[goal]]
figure = "bench_result_latency_cycles"
max = 3

# The outline of the 1.0 GHz grade: the 4.5:1 strip at 53% starting
# utilization, 436.0 x 97.2 um, plus a band of at most 7 um along the north
# edge for the port buffers
[[goal]]
figure = "die_area_um2"
max = 45500.0
