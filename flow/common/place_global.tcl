# Global placement and scan stitching

source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/common/checks.tcl
load_stage 2_floorplan
read_constraints

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

source flow/common/scan_stitch.tcl

global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max > $out/3_place_global_slack.rpt
report_tns >> $out/3_place_global_slack.rpt

check_stage 3_place_global
save_stage 3_place_global
