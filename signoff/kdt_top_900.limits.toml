# Shortwing-KDT top level, 900 MHz speed grade of the box-delete revision:
# the specification's limits.
kind = "block"
kit = "asap7"
cells = 37000                  # ceiling on the top's own cells: twice the 18,650 of the corrected plan

[limits]
ir_drop_pct = 2.0              # the top grid's share of the 3% per rail; partitions take 1%
size_ratio = 1.0               # the synthesized count may not pass the ceiling above

[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 2.25     # 2.0 mW at 800 MHz, scaled to 900 MHz
macro_mw.fakeregfile_128x64 = 2.25  # 2.0 mW at 800 MHz, scaled with the read side

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111           # crossings between clk_fe and clk_core, and the raw resets

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111                # 900 MHz
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_fe"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# Port budgets by interface
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "q_*"                   # estimator's query port, core clock
modes = ["func"]
input_ns = [0.0, 0.500]        # 560 ps at 800 MHz scaled to the period, rounded up
output_ns = [0.0, 0.556]       # 625 ps at 800 MHz scaled to the period, rounded up

[[timing.port]]
name = "r_*"                   # estimator's result port, core clock
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "u_*"                   # front end's update port, front-end clock
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "*"                     # every port while scan shifts
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Outline and throughput
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

[[goal]]
figure = "visit_efficiency_pct"
value = "bench_visits_per_kcycle / (40.0 * min(1.0, bench_searches_per_tile / 6.0))"
min = 80.0

[[goal]]
figure = "die_area_um2"          # outline of release 1.0, kept by the speed grade
min = 204000.0
max = 208700.0
