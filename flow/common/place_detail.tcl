# Detailed placement and its timing at SS

source flow/common/setup.tcl
source flow/common/report_timing.tcl
load_stage 3_place_global
read_constraints

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_place
save_stage 4_place
