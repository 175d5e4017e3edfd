# Speed grade of release 1.0: 800 MHz. The core period and the port budgets of every level, in ps,
# read by each level's SDC. The derivation of the budgets is in the specification (Clocks and budgets).

# core clock period
set grade_core_period 1250

# Partition links: the top's share of the period at each partition pin, the same at inputs and outputs.
# The partition keeps 500 ps from its pin to its first or from its last register, and the top's wires
# between two partitions get 250 ps.
set grade_link 750

# Top ports: the estimator's query and result ports, and the front end's update port (clk_fe)
set grade_estimator_in 560
set grade_estimator_out 625
set grade_front_end_in 800
set grade_front_end_out 1000

# Crossings between the clocks and the raw resets, bounded to one core period
set grade_crossing_max 1250
