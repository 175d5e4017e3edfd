# Partition views for the top from the routed layout, one corner a session

source flow/common/setup.tcl
source $::env(FLOW_HOOKS)
load_stage final
source $platform/setRC.tcl
hook_extraction_rules $platform/rcx_patterns.rules
hook_extract

set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set corner $::env(FLOW_CORNER)
file mkdir $out/abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef
}
write_timing_model -library_name ${level}_$corner $out/abstract/${level}_$corner.lib
