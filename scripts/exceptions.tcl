# Timing exceptions of one level in one mode, with the endpoints each one covers

set level $::env(EXC_LEVEL)
set mode $::env(EXC_MODE)
set netlist $::env(EXC_NETLIST)
set sdcs $::env(EXC_SDC)
set libs $::env(EXC_LIBS)
set out $::env(EXC_OUT)

# inputs
set missing {}
foreach file [concat $libs [list $netlist] $sdcs] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $libs] == 0 || [llength $sdcs] == 0} {
  lappend missing "Liberty or SDC list is empty"
}
if {[llength $missing] > 0} {
  foreach file $missing {
    puts "exceptions $level $mode FAIL missing $file"
  }
  exit 1
}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level

# mode variables, as sign-off sets them
foreach {name value} $::env(EXC_VARS) {
  set ::env($name) $value
  set ::$name $value
}

# Recording
# Path exceptions are held back, so that each can be matched against paths that no other one has
# cut. Constants and disabled arcs define the mode and are applied at once.
namespace eval exc {
  variable calls {}
  variable held {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
  variable applied {set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
    set_sense set_clock_sense set_disable_inferred_clock_gating set_max_time_borrow
    set_min_pulse_width set_data_check set_ideal_network unset_path_exceptions}
}

# The innermost line of a sourced file that led to this call.
proc exc::site {} {
  for {set depth [info frame]} {$depth > 0} {incr depth -1} {
    set frame [info frame $depth]
    if {[dict exists $frame file] && [dict exists $frame line] && [dict get $frame file] ne [info script]} {
      return "[file normalize [dict get $frame file]]:[dict get $frame line]"
    }
  }
  return unknown
}

proc exc::record {command args} {
  variable calls
  set id [llength $calls]
  lappend calls [list $id $command [site] $args]
  if {$command in $::exc::applied} {
    ::exc::real_$command {*}$args
  }
}

foreach command [concat $exc::held $exc::applied] {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::exc::real_$command
  proc ::$command {args} "::exc::record $command {*}\$args"
}
set ::clock_tree_built 1
foreach sdc $sdcs {
  uplevel #0 [list source $sdc]
}
set_propagated_clock [all_clocks]

set report [open $out w]
proc emit {args} {
  puts $::report [join $args \t]
}

# Endpoints with a constrained path on each side
proc census {} {
  set timed {}
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      dict set timed [get_full_name [get_property $end endpoint]] $side 1
    }
  }
  return $timed
}

# The path filter of an exception and the side that it cuts
proc exc::filter {arguments} {
  set filter {}
  set side min_max
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    } elseif {$word eq "-setup"} {
      set side max
    } elseif {$word eq "-hold"} {
      set side min
    } elseif {$word in {-comment -name -group}} {
      incr at
    }
  }
  return [list $filter $side]
}

proc exc::ends {side filter {count 1}} {
  find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count $count {*}$filter
}

proc exc::same_clock_ends {ends} {
  set pins {}
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {$launch ne "" && $capture ne "" && [get_name $launch] eq [get_name $capture]} {
      dict set pins [get_full_name [get_property $end endpoint]] \
        [list [get_name $capture] [get_full_name [get_property $end startpoint]]]
    }
  }
  return $pins
}

# Paths that a filter matches and that start and end in one clock. Where the filter leaves an end
# open, each clock is tried there in turn, so a worse path of another clock can't hide one.
proc exc::same_clock {side filter} {
  set pins {}
  set opens_from [expr {[lsearch -regexp $filter {^-(rise_|fall_)?from$}] < 0}]
  set opens_to [expr {[lsearch -regexp $filter {^-(rise_|fall_)?to$}] < 0}]
  foreach clock [all_clocks] {
    set narrowed $filter
    if {$opens_from} {
      lappend narrowed -from $clock
    }
    if {$opens_to} {
      lappend narrowed -to $clock
    }
    set pins [dict merge $pins [same_clock_ends [ends $side $narrowed 8]]]
  }
  return $pins
}

proc exc::replay {commands} {
  foreach call $::exc::calls {
    lassign $call id command site arguments
    if {$command in $commands} {
      ::exc::real_$command {*}$arguments
    }
  }
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
emit mode $level $mode $netlist [join $sdcs ,] [join $clocks ,]

# Delay limits cut no path, and they give a clock to paths from ports that have none, so they
# are in place before any path is matched.
exc::replay {set_max_delay set_min_delay}
set before [census]
set covered {}
foreach call $exc::calls {
  lassign $call id command site arguments
  if {$command ni $exc::held} {
    continue
  }
  if {$command eq "set_clock_groups"} {
    set groups {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      if {[lindex $arguments $at] in {-group -logically_exclusive -physically_exclusive -asynchronous}} {
        if {[lindex $arguments $at] eq "-group"} {
          lappend groups [lindex $arguments [incr at]]
        }
      }
    }
    set filters {}
    foreach one $groups {
      foreach other $groups {
        if {$one ne $other} {
          lappend filters [list -from $one -to $other]
        }
      }
    }
    set side min_max
  } else {
    lassign [exc::filter $arguments] filter side
    set filters [list $filter]
  }
  set pins {}
  set either {}
  set same {}
  foreach filter $filters {
    foreach end [exc::ends min_max $filter] {
      set pin [get_full_name [get_property $end endpoint]]
      dict set either $pin 1
      if {$side eq "min_max" || [$end min_max] eq $side} {
        dict set pins $pin 1
      }
    }
    set same [dict merge $same [exc::same_clock $side $filter]]
  }
  dict for {pin unused} $pins {
    dict set covered $pin 1
  }
  emit exception $id $command $site $side [dict size $pins] [dict size $same] [dict size $either]
  dict for {pin found} $same {
    emit same_clock $id $pin {*}$found
  }
  dict for {pin unused} $pins {
    emit covers $id $pin
  }
}

# Cell arcs that the timer has turned off, by instance, from pin, to pin and condition
proc exc::disabled_arcs {} {
  with_output_to_variable text {report_disabled_edges}
  set arcs {}
  foreach line [split $text "\n"] {
    set words [split [string trim $line]]
    if {[llength $words] < 3 || [string first / [lindex $words 1]] >= 0} {
      continue
    }
    set when ""
    regexp {when: (\S+)} $line -> when
    dict set arcs [list {*}[lrange $words 0 2] $when] 1
  }
  return $arcs
}

# Constants and disabled arcs: the endpoints below each one, the paths through the cell arcs it
# turns off, and the endpoints it leaves without any constrained path
foreach call $exc::calls {
  lassign $call id command site arguments
  if {$command ni $exc::applied} {
    continue
  }
  set pins {}
  set undo {}
  if {$command in {set_case_analysis set_logic_zero set_logic_one set_logic_dc}} {
    set pins [lindex $arguments end]
    set undo [list unset_case_analysis $pins]
  } elseif {$command eq "set_disable_timing"} {
    set pins [lindex $arguments end]
    set undo [list unset_disable_timing {*}$arguments]
  }
  if {$undo eq ""} {
    emit exception $id $command $site - - -
    emit unmeasured $id "no way to take $command back for measuring"
    continue
  }
  set below [get_fanout -from $pins -endpoints_only -flat -trace_arcs all]
  set with_arcs [exc::disabled_arcs]
  {*}$undo
  set without [census]
  set without_arcs [exc::disabled_arcs]

  # Paths through the combinational arcs that only this constant turns off. The timer lists each
  # condition of an arc apart, so an arc counts only when no path passes it with the constant set.
  set arcs 0
  set checks 0
  set candidates {}
  foreach arc [dict keys $with_arcs] {
    if {[dict exists $without_arcs $arc]} {
      continue
    }
    incr arcs
    lassign $arc instance from to when
    set to_pin [get_pins -quiet "$instance/$to"]
    if {[llength $to_pin] != 1 || [get_property $to_pin direction] ne "output"} {
      incr checks
      continue
    }
    dict lappend candidates [list $instance $from $to] $when
  }
  ::exc::real_$command {*}$arguments
  set inputs {}
  set outputs {}
  dict for {triple conditions} $candidates {
    lassign $triple instance from to
    if {[llength [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1 \
      -through [get_pins $instance/$from] -through [get_pins $instance/$to]]] > 0} {
      continue
    }
    emit arc $id $instance $from $to
    dict set inputs "$instance/$from" 1
    dict set outputs "$instance/$to" 1
  }
  {*}$undo

  set blocked {}
  set same {}
  if {[dict size $inputs] > 0} {
    set through [list -through [get_pins [dict keys $inputs]] -through [get_pins [dict keys $outputs]]]
    foreach end [exc::ends min_max $through] {
      dict set blocked [get_full_name [get_property $end endpoint]] 1
    }
    foreach clock [all_clocks] {
      set same [dict merge $same [exc::same_clock_ends \
        [exc::ends min_max [concat [list -from $clock] $through [list -to $clock]] 8]]]
    }
  }

  # Endpoints left with no constrained path
  set lost {}
  dict for {pin sides} $without {
    if {![dict exists $before $pin]} {
      lappend lost $pin
    }
  }
  if {[llength $lost] > 0} {
    set lost_pins [concat [get_pins -quiet $lost] [get_ports -quiet $lost]]
    set same [dict merge $same [exc::same_clock_ends [exc::ends min_max [list -to $lost_pins] 8]]]
  }
  ::exc::real_$command {*}$arguments

  emit exception $id $command $site constant [dict size $blocked] [dict size $same]
  emit constant $id [llength $below] $arcs $checks [llength $lost]
  dict for {pin found} $same {
    emit same_clock $id $pin {*}$found
  }
}

# Loops that the timer cut on its own are exceptions that no SDC names.
with_output_to_variable disabled {report_disabled_edges}
foreach line [split $disabled "\n"] {
  if {[string match -nocase *loop* $line]} {
    emit loop [string trim $line]
  }
}

# The mode as signed off: every exception in place
exc::replay {set_false_path set_multicycle_path set_clock_groups}
set after [census]
emit totals [dict size $before] [dict size $after] [dict size $covered]
dict for {pin sides} $after {
  emit timed $pin [join [dict keys $sides] ,]
}

# Paths that another mode cut inside one clock, asked for here by startpoint
if {[info exists ::env(EXC_CHECK)] && $::env(EXC_CHECK) ne ""} {
  set wanted {}
  set stream [open $::env(EXC_CHECK)]
  foreach line [split [read $stream] "\n"] {
    if {$line ne ""} {
      lassign [split $line \t] start end
      dict lappend wanted $start $end
    }
  }
  close $stream
  dict for {start ends} $wanted {
    set from [concat [get_pins -quiet $start] [get_ports -quiet $start]]
    set to [concat [get_pins -quiet $ends] [get_ports -quiet $ends]]
    if {[llength $from] == 0 || [llength $to] == 0} {
      continue
    }
    foreach end [exc::ends max [list -from $from -to $to]] {
      emit confirmed $start [get_full_name [get_property $end endpoint]]
    }
  }
}
emit end
close $report
puts "exceptions $level $mode: [llength $exc::calls] exceptions, [dict size $covered] endpoints under path exceptions, [dict size $after] timed"
