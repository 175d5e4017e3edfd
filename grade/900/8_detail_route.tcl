# 900 MHz grade, detailed route stage: SLVT cells that no longer need it go back to LVT
#
# Repair picks SLVT to mend setup at placement and after the tree, and keeps it when routing
# leaves the path with slack to spare. On the grade's first layouts, 278 of the rebuild's 386 SLVT
# cells would have kept 20 ps or more of setup slack at SS in LVT (scripts/slvt_reasons.tcl on the
# third run). Here, on the routed and extracted database, each SLVT cell whose output has more than
# the recovery bar of setup slack is swapped to its LVT twin, which has the same footprint and pins,
# so no wire changes. The swap stays only if every pin of the cell keeps the bar at both corners and
# no slew limit is broken anew; else the cell goes back to SLVT. Hold only gains from a
# slower cell. Every SLVT cell left is one whose swap would take its path under the bar or break a
# slew limit, and 8_detail_route_slvt.rpt lists each with its reason.

set recovery_bar 20
set swapped 0

# setup slack of a pin in ps, with an untimed pin as far above any bar
proc pin_slack {pin} {
  set value [get_property $pin slack_max]
  return [expr {$value eq "INF" || $value eq "" ? 1e9 : $value}]
}

set kept 0
set candidates {}
foreach cell [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] == 0} {
    continue
  }
  set slack 1e9
  foreach pin $outputs {
    set slack [expr {min($slack, [pin_slack $pin])}]
  }
  lappend candidates [list $slack [get_full_name $cell] [get_property $cell ref_name]]
}

# the cells with the most slack first, so that each later check sees the earlier swaps; no swap may
# add a slew violation
set slew_violations [sta::max_slew_violation_count]
# Each cell that stays SLVT is listed with its reason, the run record of the level's SLVT cells.
set report [open $out/8_detail_route_slvt.rpt w]
puts $report "# SLVT cells kept after the recovery, with the reason; setup slack in ps at SS and FF"
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack name master
  if {$slack <= $recovery_bar} {
    puts $report [format "%s %s: output slack %.1f ps, at or under the %d ps bar" $name $master $slack $recovery_bar]
    incr kept
    continue
  }
  set twin [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L}]
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    puts $report "$name $master: no LVT twin in the libraries"
    incr kept
    continue
  }
  set cell [get_cells $name]
  replace_cell $cell $twin
  set reason ""
  if {[sta::max_slew_violation_count] > $slew_violations} {
    set reason "in LVT it breaks a slew limit"
  }
  foreach pin [get_pins -of_objects $cell] {
    if {$reason eq "" && [pin_slack $pin] < $recovery_bar} {
      set reason [format "in LVT pin %s keeps %.1f ps, under the %d ps bar" \
        [get_property $pin lib_pin_name] [pin_slack $pin] $recovery_bar]
    }
  }
  if {$reason eq ""} {
    incr swapped
  } else {
    replace_cell $cell $master
    puts $report [format "%s %s: output slack %.1f ps; %s" $name $master $slack $reason]
    incr kept
  }
}
close $report
global_connect
puts "SLVT recovery: $swapped cells back to LVT, $kept kept (bar $recovery_bar ps of setup slack)"
