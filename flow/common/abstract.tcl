# Partition views for the top, one corner a session

source flow/common/setup.tcl
load_stage 4_place
read_constraints
estimate_parasitics -placement

set corner $::env(FLOW_CORNER)
file mkdir $out/abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef
}
write_timing_model -library_name ${level}_$corner $out/abstract/${level}_$corner.lib
