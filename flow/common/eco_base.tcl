# Floorplan of the base revision's routed layout, for an ECO floorplan

source flow/common/setup.tcl
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# The floorplan's own cells, macros and taps, are the fixed ones; every
# placed cell goes, fillers included.
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    odb::dbInst_destroy $inst
  }
}

# Signal nets keep their ports and nothing else. The clock port's net
# loses its clock rule and use, as in a fresh netlist, since the tree
# builder assigns its own.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setNonDefaultRule NULL
  $net setSigType SIGNAL
}

write_def $out/base_floorplan.def.full

# The base's clock rule stays out of the DEF as well, so that the tree
# builder finds no rule of its name already there.
set source [open $out/base_floorplan.def.full]
set target [open $out/base_floorplan.def w]
set skip 0
while {[gets $source line] >= 0} {
  if {[string match {NONDEFAULTRULES *} $line]} {
    set skip 1
  }
  if {!$skip} {
    puts $target $line
  }
  if {[string match {END NONDEFAULTRULES*} $line]} {
    set skip 0
  }
}
close $source
close $target
file delete $out/base_floorplan.def.full

puts "base floorplan: [llength [$block getInsts]] fixed cells, [llength [$block getBTerms]] ports"
