# Detailed route, antenna check and timing on extracted wires

source flow/common/corners.tcl
source flow/common/report_timing.tcl
load_stage 7_global_route
read_stage_constraints 1 {estimate_parasitics -global_routing}

detailed_route -output_drc $out/8_detail_route_drc.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules, so the check finds nothing
# here. We run it all the same, for a kit or LEF that has them.
check_antennas -report_file $out/8_detail_route_antennas.rpt

hook_extract
if {$routed_repair} {
  hook_routed_repair $out/8_detail_route_drc.rpt
}
puts "markers 8_detail_route: [hook_finish_route]"
report_stage_timing 8_detail_route
report_corner_timing 8_detail_route
save_stage 8_detail_route
