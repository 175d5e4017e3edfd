# Speed grade 900 MHz of the box-delete revision (release 1.1). The core period and the port budgets of
# every level, in ps, read by each level's SDC. The derivation of the budgets is in the specification
# (Clocks and budgets).

# core clock period
set grade_core_period 1111

# Partition links: the top's share of the period at each partition pin, the same at inputs and outputs.
# Scaled with the period from release 1.0's 750 of 1,250 ps: the partition keeps 444 ps from its pin to
# its first or from its last register, and the top's wires between two partitions get 223 ps.
set grade_link 667

# Top ports: the estimator's budgets scaled to the period and rounded up; the front end's update port
# keeps its clock (clk_fe, 500 MHz) and its budgets.
set grade_estimator_in 500
set grade_estimator_out 556
set grade_front_end_in 800
set grade_front_end_out 1000

# Crossings between the clocks and the raw resets, bounded to one core period
set grade_crossing_max 1111
