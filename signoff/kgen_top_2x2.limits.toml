# Falster-KGEN top level in the near-square outline: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the planned 15,000 of the spine

[limits]
ir_drop_pct = 2.5              # the top share of 3%

[routing]
top_layer = "M7"

[power]
macro_mw.lookaside_phy = 45.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# Ports in functional mode
[[timing.port]]
name = ["tuple*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["result*"]
modes = ["func"]
output_ns = [0.0, 0.5]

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
min = 250.0

[[goal]]
figure = "bench_key_latency_cycles"
max = 14

[[goal]]
figure = "bench_result_latency_cycles"
max = 3

# Outline of the near-square derivative: four partitions in two rows of two
# and the spine between the columns, first cut 233 x 207 um, inside a slot
# of at most 250 x 215 um
[[goal]]
figure = "die_area_um2"
max = 50000.0
