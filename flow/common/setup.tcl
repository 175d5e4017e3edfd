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

# Speed grade
# A grade other than release 1.0's keeps its own layout settings and stage hooks in the folder that
# FLOW_GRADE_DIR names: settings.tcl and settings_LEVEL.tcl follow the level's settings,
# load_STAGE.tcl and load_STAGE_LEVEL.tcl run once a stage's database is read, and STAGE.tcl and
# STAGE_LEVEL.tcl before it is saved. Release 1.0 names no folder, and none of them runs.
proc grade_hook {name} {
  if {![info exists ::env(FLOW_GRADE_DIR)] || $::env(FLOW_GRADE_DIR) eq ""} {
    return
  }
  foreach file [list $::env(FLOW_GRADE_DIR)/$name.tcl $::env(FLOW_GRADE_DIR)/${name}_$::level.tcl] {
    if {[file exists $file]} {
      puts "grade_hook: $file"
      uplevel #0 [list source $file]
    }
  }
}
grade_hook settings

proc load_netlist {} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::level
}

proc load_stage {name} {
  read_db $::out/$name.odb
  grade_hook load_$name
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
  grade_hook $name
  write_db $::out/$name.odb
  write_def $::out/$name.def
  write_verilog $::out/$name.v
}

# Macro positions go down onto the M4 track grid, where the SRAMs' pins
# land on tracks and the placer would otherwise round them up.
proc snap_down {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}
