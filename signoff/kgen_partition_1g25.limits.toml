# Falster-KGEN partition, 1.25 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 0.5              # the partition share of 3%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.75   # assumed SRAM power, scaled with the clock
macro_mw.fakeram_256x128 = 3.75

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The outline of the 1.0 GHz grade, 82.5 x 96.1 um at 53% starting
# utilization, with about 2% of allowance
[[goal]]
figure = "die_area_um2"
max = 8100.0
