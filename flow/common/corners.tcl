# Slow and fast corners for the stages from the clock tree on

source flow/common/setup.tcl
source $::env(FLOW_HOOKS)

define_corners SS FF
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner FF $lib
}

# Constraints after the clock tree
# The port budgets count from the tree's mean arrival, so the wires are
# estimated before the constraints are read, and again after. Clock wires
# are estimated on M5, where the tree runs, rather than at the platform's
# mean, which is over twice as resistive.
proc read_stage_constraints {tree_built parasitics} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  hook_extraction_rules $::platform/rcx_patterns.rules
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {$tree_built} {
    {*}$parasitics
  }
  set ::clock_tree_built $tree_built
  read_sdc $::env(FLOW_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  {*}$parasitics
}

proc report_corner_timing {stage} {
  set lines {}
  foreach corner {SS FF} {
    set scene [sta::find_corner $corner]
    lappend lines [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  set file [open $::out/${stage}_corners.rpt w]
  foreach line $lines {
    puts $file $line
    puts "timing $stage $line"
  }
  close $file
}
