# Libraries, netlist and constraints of one level

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set platform $::env(PLATFORM)
file mkdir $out

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

source flow/common/settings.tcl
source flow/$level/settings.tcl

proc load_netlist {} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::level
}

proc load_stage {name} {
  read_db $::out/$name.odb
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
  write_verilog $::out/$name.v
}

# Macro positions go down onto the M4 track grid, where the SRAMs' pins
# land on tracks and the placer would otherwise round them up.
proc snap_down {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}
