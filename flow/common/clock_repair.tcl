# Setup and hold repair at both corners behind the clock tree

source flow/common/corners.tcl
source flow/common/report_timing.tcl
load_stage 5_clock_tree
read_stage_constraints 1 {estimate_parasitics -placement}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# port buffers again
# Hold repair can hang a register on an input port's net beside the
# port's buffer, which leaves logic on the port. Such loads get a buffer
# of their own next to the port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
set rebuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
      if {[get_property $pin lib_pin_name] eq [[$iterm getMTerm] getName]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] > 0} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins \
      -buffer_name port_buffer -net_name port_net
    lappend rebuffered "[$bterm getName] ([llength $pins])"
  }
}
puts "port buffers again: [llength $rebuffered] [join $rebuffered {, }]"

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1 > $out/6_clock_repair_skew.rpt
report_stage_timing 6_clock_repair
report_corner_timing 6_clock_repair
save_stage 6_clock_repair
