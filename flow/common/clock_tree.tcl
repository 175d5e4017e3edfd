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
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# net above the leaf of its nearest register. Hung on that leaf directly,
# several SRAMs loaded one leaf with long wires and slowed its edges past
# the slew limit.
proc distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set file [open $out/5_clock_tree_memories.rpt w]
set count 0
foreach memory_clock $memory_clocks {
  lassign $memory_clock iterm net registers
  set feed $net
  set nearest ""
  foreach register $registers {
    if {$nearest eq "" || [distance $iterm $register] < [distance $iterm $nearest]} {
      set nearest $register
    }
  }
  if {$nearest ne ""} {
    set clock_pin [get_pins -of_objects [get_cells [$nearest getName]] -filter "direction == input && is_clock"]
    set leaf [[$nearest findITerm [get_property [lindex $clock_pin 0] lib_pin_name]] getNet]
    set leaf_buffer [net_driver $leaf]
    set feed $leaf
    if {$leaf_buffer ne "" && [string match BUF* [[$leaf_buffer getMaster] getName]]} {
      set feed [[$leaf_buffer findITerm A] getNet]
    }
  }

  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$count]
  set buffered [odb::dbNet_create $block clknet_memory_$count]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts $file "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$buffer getName] [$feed getName] [expr {$nearest eq "" ? "root" : [$nearest getName]}]"
  incr count
}
close $file
global_connect
detailed_placement

estimate_parasitics -placement
report_clock_skew -digits 1 > $out/5_clock_tree_skew.rpt
report_clock_skew -hold -digits 1 >> $out/5_clock_tree_skew.rpt
report_corner_timing 5_clock_tree
save_stage 5_clock_tree
