# Falster-KGEN partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 0.5              # the partition share of 3%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.0   # assumed SRAM power
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: the partition sized for 53% starting utilization,
# 82.5 x 96.1 um, with about 2% of allowance
[[goal]]
figure = "die_area_um2"
max = 8100.0
