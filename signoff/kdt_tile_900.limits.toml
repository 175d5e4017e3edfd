# Search tile partition, 900 MHz speed grade of the box-delete revision: the
# specification's limits. Port budgets of the partition are derived from the
# top's and kept in the tile's own configuration.
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail
size_ratio = 1.0               # the synthesized count may not pass the ceiling above

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.375     # 3.0 mW at 800 MHz, scaled to 900 MHz
macro_mw.fakeram7_128x64 = 2.25     # 2.0 mW at 800 MHz, scaled to 900 MHz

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
min = 30000.0
max = 30720.0
