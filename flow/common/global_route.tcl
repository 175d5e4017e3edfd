# Global route, with repair on its wires

source flow/common/corners.tcl
source flow/common/report_timing.tcl
load_stage 6_clock_repair
read_stage_constraints 1 {estimate_parasitics -placement}

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 150 -verbose
estimate_parasitics -global_routing
report_corner_timing 7_global_route_first

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# The repaired netlist is routed again in full rather than incrementally,
# so that the log ends on one congestion report for the whole die.
global_route -allow_congestion -congestion_iterations 150 -verbose \
  -congestion_report_file $out/7_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 7_global_route
report_corner_timing 7_global_route
save_stage 7_global_route

# overflow
set overflow -1
set file [open $::env(FLOW_LOG)]
foreach line [split [read $file] "\n"] {
  regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
close $file
puts "overflow 7_global_route: $overflow"
if {$overflow != 0} {
  error "7_global_route: overflow $overflow, see 7_global_route_congestion.rpt"
}
