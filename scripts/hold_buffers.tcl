# Hold buffers of a layout by what they feed: the scan input of a flop (shift paths from one flop
# to the next), another register or memory pin, or a port. A hold buffer is a cell whose name starts
# with "hold", as the repair names them; a chain of them is followed to the first pins that are not
# such a buffer's, and a buffer counts as scan when every such pin is a scan input.
#
# HOLD_LEFS, HOLD_DEF, HOLD_LEVEL, HOLD_OUT. The last line of HOLD_OUT is "hold_buffers LEVEL: done".

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set level $::env(HOLD_LEVEL)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "hold_buffers $level: FAIL, $::env(HOLD_DEF) holds no design $level"
  exit 1
}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# sinks of a hold buffer's output, through further hold buffers
proc sinks {inst} {
  set found {}
  set todo [list $inst]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        if {[is_hold [$sink getInst]]} {
          lappend todo [$sink getInst]
        } else {
          lappend found "[[$sink getInst] getMaster] [[$sink getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend found "port [$bterm getName]"
      }
    }
  }
  return $found
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts [dict create scan 0 register 0 memory 0 port 0 other 0]
set area [dict create scan 0.0 register 0.0 memory 0.0 port 0.0 other 0.0]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set kinds {}
  foreach sink [sinks $inst] {
    lassign $sink master pin
    if {$master eq "port"} {
      lappend kinds port
    } elseif {[$master isBlock]} {
      lappend kinds memory
    } elseif {[$master isSequential] && $pin eq "SI"} {
      lappend kinds scan
    } elseif {[$master isSequential]} {
      lappend kinds register
    } else {
      lappend kinds other
    }
  }
  set kinds [lsort -unique $kinds]
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "other"}]
  dict incr counts $kind
  set master [$inst getMaster]
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $::dbu ** 2}]
}

set file [open $::env(HOLD_OUT) w]
puts $file "Hold buffers of $level in $::env(HOLD_DEF), by what they feed"
puts $file [format "%-10s %8s %10s" feeds buffers "area um2"]
foreach kind {scan register memory port other} {
  puts $file [format "%-10s %8d %10.1f" $kind [dict get $counts $kind] [dict get $area $kind]]
}
puts $file [format "%-10s %8d" total $total]
puts $file "hold_buffers $level: done"
close $file
puts "hold_buffers $level: $total hold buffers, [dict get $counts scan] on scan shift paths"
