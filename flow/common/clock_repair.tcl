# Setup and hold repair at both corners behind the clock tree

source flow/common/corners.tcl
source flow/common/report_timing.tcl
load_stage 5_clock_tree
read_stage_constraints 1 {estimate_parasitics -placement}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1 > $out/6_clock_repair_skew.rpt
report_stage_timing 6_clock_repair
report_corner_timing 6_clock_repair
save_stage 6_clock_repair
