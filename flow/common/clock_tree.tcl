# Clock tree of one level

source flow/common/corners.tcl
load_stage 4_place
read_stage_constraints 0 {estimate_parasitics -placement}

hook_level_options

# port buffers
# Sign-off wants a buffer between each switching port and the logic.
# Repair leaves these cells in place, so they go in once, before the tree.
buffer_ports
detailed_placement

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well before the registers. We take their clock pins off before
# the tree, with the registers that share each pin's net, and hang each
# pin on the leaf of its nearest such register after it.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set registers {}
    foreach sink [[$iterm getNet] getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && [$sink isInputSignal]} {
        lappend registers [$sink getInst]
      }
    }
    lappend memory_clocks [list $iterm [$iterm getNet] $registers]
  }
}
foreach memory_clock $memory_clocks {
  [lindex $memory_clock 0] disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size {*}[hook_clock_tree_options]

# SRAM clock pins on the register tree
proc distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}
set file [open $out/5_clock_tree_memories.rpt w]
foreach memory_clock $memory_clocks {
  lassign $memory_clock iterm net registers
  set leaf $net
  set nearest ""
  foreach register $registers {
    if {$nearest eq "" || [distance $iterm $register] < [distance $iterm $nearest]} {
      set nearest $register
    }
  }
  if {$nearest ne ""} {
    set clock_pin [get_pins -of_objects [get_cells [$nearest getName]] -filter "direction == input && is_clock"]
    set leaf [[$nearest findITerm [get_property [lindex $clock_pin 0] lib_pin_name]] getNet]
  }
  $iterm connect $leaf
  puts $file "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$leaf getName] [expr {$nearest eq "" ? "root" : [$nearest getName]}]"
}
close $file

estimate_parasitics -placement
report_clock_skew -digits 1 > $out/5_clock_tree_skew.rpt
report_clock_skew -hold -digits 1 >> $out/5_clock_tree_skew.rpt
report_corner_timing 5_clock_tree
save_stage 5_clock_tree
