# Rebuild partition, 900 MHz speed grade: the specification's limits. Port
# budgets of the partition are derived from the top's and kept in its own
# configuration.
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the planned 18,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail
size_ratio = 1.0               # the synthesized count may not pass the ceiling above

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.375     # 3.0 mW at 800 MHz, scaled to 900 MHz

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111                # 900 MHz
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Outline of release 1.0, kept by the speed grade
[[goal]]
figure = "die_area_um2"
min = 14100.0
max = 14730.0
