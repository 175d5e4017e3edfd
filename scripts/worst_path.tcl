# Worst setup path of a routed level at one corner, as a section of the paths record

set level $::env(PATH_LEVEL)
set mode $::env(PATH_MODE)
set corner $::env(PATH_CORNER)
set sdc $::env(PATH_SDC)
set netlist $::env(PATH_NETLIST)
set spef $::env(PATH_SPEF)
set libs $::env(PATH_LIBS)
set out $::env(PATH_OUT)
set excerpt_lines $::env(PATH_EXCERPT)

# inputs
set failures {}
foreach file [concat $libs [list $sdc $netlist $spef]] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend failures "missing $file"
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "worst_path $level FAIL $failure"
  }
  exit 1
}

# design and constraints as sign-off times them
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level
read_spef $spef
set ::env(TIMING_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# worst path end over every group
set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  puts "worst_path $level FAIL no setup path"
  exit 1
}
set worst [lindex $ends 0]
foreach end $ends {
  if {[get_property $end slack] < [get_property $worst slack]} {
    set worst $end
  }
}
set start_pin [get_property $worst startpoint]
set end_pin [get_property $worst endpoint]
set slack [get_property $worst slack]

# worst slack of every path group
with_output_to_variable summary {
  report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -digits 1
}
set groups {}
foreach {-> group} [regexp -all -line -inline {Path Group: (.+)$} $summary] {-> value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $summary] {
  dict set groups $group $value
}
with_output_to_variable report {
  report_checks -path_delay max -from $start_pin -to $end_pin -format full_clock_expanded \
    -fields {input_pin fanout} -digits 1
}

# The report lists each pin with its delay and arrival. Wires are the
# delays at input pins, cells the delays at output pins.
proc pin_direction {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    return [get_property $pin direction]
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    return port
  }
  return ""
}

set lines [split $report "\n"]
if {![regexp -line {Path Group: (.+)$} $report -> group]} {
  puts "worst_path $level FAIL no path group in the report of $start_pin to $end_pin"
  exit 1
}
set section launch
set points {}
set capture_points {}
set external ""
set reference 0.0
set figures {}
foreach line $lines {
  if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line]} {
    set section capture
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?input external delay} $line -> delay time]} {
    set external $delay
    set reference [expr {$time - $delay}]
    set points {}
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay time]} {
    dict set figures pessimism $delay
  }
  if {$section eq "capture" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $line -> delay edge]} {
    dict set figures edge $edge
  }
  if {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> required]} {
    dict set figures required $required
  }
  if {[regexp {^\s*(?:[0-9]+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time name cell]} {
    if {$section eq "launch"} {
      lappend points [list $name $cell $delay $time]
    } else {
      lappend capture_points [list $name $cell $delay $time]
    }
  }
}
if {![dict exists $figures required] || [llength $points] == 0 || [llength $capture_points] == 0} {
  puts "worst_path $level FAIL the path report of $start_pin to $end_pin did not parse"
  exit 1
}

# Split the launch side at the start point: a register's output, whose
# clock pin comes just before it, or an input port after its external delay.
set start_name [get_full_name $start_pin]
set start_index [lsearch -exact -index 0 $points $start_name]
if {$start_index < 0 || ($external eq "" && $start_index == 0) || ![dict exists $figures edge]} {
  puts "worst_path $level FAIL start point $start_name or the capture edge is not in the report"
  exit 1
}
if {$external eq ""} {
  set launch_clock [lindex $points [expr {$start_index - 1}] 3]
  set data_start $launch_clock
  set start_cell [lindex $points $start_index 1]
} else {
  set launch_clock $reference
  set data_start [expr {$reference + $external}]
  set start_cell port
}
set start_delay [lindex $points $start_index 2]
set data [lrange $points [expr {$start_index + 1}] end]
set arrival [lindex $points end 3]
set required [dict get $figures required]
set capture_clock [expr {[lindex $capture_points end 3] - [dict get $figures edge]}]
set skew [expr {$capture_clock - $launch_clock}]
set pessimism [expr {[dict exists $figures pessimism] ? [dict get $figures pessimism] : 0.0}]
set data_delay [expr {$arrival - $data_start}]

# data path by kind
set cells 0
set cell_delay 0.0
set wire_delay 0.0
set longest_wire 0.0
set types {}
foreach point $data {
  lassign $point name cell delay time
  if {[pin_direction $name] eq "output"} {
    set instance [join [lrange [split $name /] 0 end-1] /]
    if {![dict exists $types $instance]} {
      incr cells
      dict set types $instance [regsub {_ASAP7.*} $cell ""]
    }
    set cell_delay [expr {$cell_delay + $delay}]
  } else {
    set wire_delay [expr {$wire_delay + $delay}]
    set longest_wire [expr {max($longest_wire, $delay)}]
  }
}
set counts {}
foreach type [dict values $types] {
  dict incr counts $type
}
set common [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 7]
set others [expr {$cells - [tcl::mathop::+ 0 {*}[dict values $common]]}]
set kinds [lmap {type count} $common {string cat "$count $type"}]
if {$others > 0} {
  lappend kinds "$others others"
}
set start_is_memory [string match "fake*" $start_cell]

# What limits the path: the largest term, then the clock skew where it is
# worth naming. A memory's clock-to-output or the wires count first once
# they take a quarter or a third of the data path.
set share_start [expr {$start_delay / $data_delay}]
set share_wire [expr {$wire_delay / $data_delay}]
if {$external ne ""} {
  set limit [format "the input budget: data leaves the port %.1f ps after the reference register's clock" $external]
} elseif {$start_is_memory && $share_start > 0.25} {
  set limit [format "the memory's clock-to-output delay, %.1f ps of the %.1f ps data path" $start_delay $data_delay]
} elseif {$share_wire > 0.3} {
  set limit [format "wires, %.1f ps of the %.1f ps data path, the longest %.1f ps" $wire_delay $data_delay $longest_wire]
} else {
  set limit [format "a chain of %d logic levels, %.1f ps of cell delay in the %.1f ps data path" $cells $cell_delay $data_delay]
}
if {$skew < -20.0} {
  append limit [format ", with the end point's clock %.1f ps ahead of the %s's" [expr {-$skew}] \
    [expr {$external eq "" ? "start point" : "reference register"}]]
  if {$pessimism > 0.0} {
    append limit [format " (%.1f ps of it given back as common path credit)" $pessimism]
  }
}

# excerpt: the data path's first and last lines
set excerpt {}
set data_lines {}
set keep 0
set table 0
foreach line $lines {
  if {[string match "-----*" [string trim $line]]} {
    set table 1
  }
  if {$table && ([regexp {input external delay} $line] || [string first "$start_name " $line] >= 0)} {
    set keep 1
  }
  if {$keep} {
    lappend data_lines $line
  }
  if {[regexp {data arrival time} $line]} {
    break
  }
}
if {[llength $data_lines] > $excerpt_lines} {
  set half [expr {$excerpt_lines / 2}]
  set skipped [expr {[llength $data_lines] - 2 * $half}]
  set excerpt [concat [lrange $data_lines 0 [expr {$half - 1}]] \
    [list "   ... $skipped lines left out ..."] [lrange $data_lines end-[expr {$half - 1}] end]]
} else {
  set excerpt $data_lines
}

# section
set file [open $out w]
puts $file $level
puts $file [string repeat - [string length $level]]
puts $file ""
puts $file ".. list-table::"
puts $file "   :widths: 1 3"
puts $file ""
foreach {name value} [list \
    "start point" "``$start_name`` ($start_cell)" \
    "end point" "``[get_full_name $end_pin]``" \
    "path group" $group \
    "stages" [format "%d cells after the start point: %s" $cells [join $kinds ", "]] \
    "data arrival" [format "%.1f ps" $arrival] \
    "required time" [format "%.1f ps" $required] \
    "slack" [format "%+.1f ps" $slack] \
    "clock arrival" [format "%.1f ps at the %s, %.1f ps at the end point, common path credit %.1f ps" $launch_clock \
      [expr {$external eq "" ? "start point" : "reference register"}] $capture_clock $pessimism] \
    "data path" [format "%.1f ps: %.1f ps at the start point, %.1f ps in cells, %.1f ps in wires" $data_delay $start_delay $cell_delay $wire_delay] \
    "limited by" $limit \
    "other groups" [expr {[dict size [dict remove $groups $group]] == 0 ? "none" :
      [join [lmap {name value} [dict remove $groups $group] {string cat "$name " [format %+.1f $value] " ps"}] ", "]}]] {
  puts $file "   * - $name"
  puts $file "     - $value"
}
puts $file ""
puts $file "::"
puts $file ""
foreach line $excerpt {
  puts $file "   [string trimright $line]"
}
puts $file ""
close $file
puts [format "worst_path %s %s %s: slack %+.1f ps from %s to %s, %d cells, limited by %s" \
  $level $mode $corner $slack $start_name [get_full_name $end_pin] $cells $limit]
