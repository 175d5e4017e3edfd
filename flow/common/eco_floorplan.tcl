# ECO floorplan: a revision's netlist on the base revision's floorplan

source flow/common/setup.tcl
load_netlist
set block [ord::get_db_block]
set base_def $::env(ECO_BASE_DEF)

# The DEF reader places only cells, nets and pins that the design already
# holds, so the taps, the supply nets and their pins are made first under
# the base's names. Everything else comes from the base: outline, rows,
# tracks, macro places, pins and the grid's wiring.
set file [open $base_def]
set section ""
set made {}
while {[gets $file line] >= 0} {
  if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} {
    continue
  }
  if {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
    if {[$block findInst $name] eq "NULL"} {
      lappend made [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    }
  }
}
close $file

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set port [odb::dbBTerm_create $net $supply]
  $port setIoType INOUT
  $port setSigType [$net getSigType]
}

read_def -floorplan_initialize $base_def

# The DEF holds no core area, and the rows' extent falls short of the core
# where rows were taken out (above the top's band), so the core comes from
# the level's settings, as for the base floorplan.
set core [lmap value $core_area {ord::microns_to_dbu $value}]
$block setCoreArea [odb::new_Rect {*}$core]
read_constraints

# what the base left unplaced here
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    lappend faults "macro [$inst getName] has no place in the base"
  }
}
foreach inst $made {
  if {![$inst isFixed]} {
    lappend faults "cell [$inst getName] has no place in the base"
  }
}
foreach port [$block getBTerms] {
  if {[llength [$port getBPins]] == 0} {
    lappend faults "port [$port getName] has no pin in the base"
  }
}
foreach supply {VDD VSS} {
  if {[llength [[$block findNet $supply] getSWires]] == 0} {
    lappend faults "supply $supply has no grid"
  }
}
if {[llength $faults] > 0} {
  error "ECO floorplan: [llength $faults] faults, first: [lindex $faults 0]"
}

# the revision level's own settings
if {[file exists eco/$level.tcl]} {
  source eco/$level.tcl
}

source flow/common/scan_swap.tcl

puts "ECO floorplan: [llength $made] floorplan cells from the base, [llength [$block getRows]] rows"
report_design_area > $out/2_floorplan_area.rpt
save_stage 2_floorplan
