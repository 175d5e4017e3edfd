# Stand-alone SDC of one level, mode and corner, written from the routed layout

set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set source_sdc $::env(SDC_SOURCE)
set netlist $::env(SDC_NETLIST)
set spef $::env(SDC_SPEF)
set out $::env(SDC_OUT)
set libs $::env(SDC_LIBS)

# inputs
set failures {}
if {$mode ni {func shift}} {
  lappend failures "mode $mode is not func or shift"
}
if {[llength $libs] == 0} {
  lappend failures "no Liberty given for corner $corner"
}
foreach file [concat $libs [list $source_sdc $netlist $spef]] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend failures "missing $file"
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "handoff_sdc $level $mode $corner FAIL $failure"
  }
  exit 1
}

# design
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level
read_spef $spef

# The project's constraints as sign-off reads them: the mode set, the tree
# built, clocks propagated and the parasitics read again after the loads.
set ::env(TIMING_MODE) $mode
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
read_spef $spef

source scripts/handoff_sdc_slack.tcl
set sourced [slack_figures]

# The timer's own copy of the constraints, with each port delay still
# counted from a reference register's clock pin
set written $out.written
write_sdc $written
set file [open $written]
set lines [split [read $file] "\n"]
close $file
file delete $written

# Every -reference_pin becomes a number: the register's clock arrival at this
# corner, late for input -max and output -min, early for the other two, as
# the timer takes it. Input paths get no common path credit from the timer.
#
# Output paths do, for the clock path that their start point shares with the
# reference register, and that credit differs by start point. A register on
# the reference register's own branch gets the most, so the worst path to a
# port with the credit need not be its worst path without it. Each output
# delay therefore takes as credit its port's worst slack with the credit
# less its worst slack without it.
proc output_slacks {} {
  set slacks {}
  foreach port [all_outputs] {
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -to $port -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] > 0} {
        dict set slacks [get_full_name $port] $side [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
      }
    }
  }
  return $slacks
}

set with_credit [output_slacks]
set ::sta_crpr_enabled 0
set without_credit [output_slacks]
set ::sta_crpr_enabled 1

proc common_path_credit {port side} {
  if {![dict exists $::with_credit $port $side] || ![dict exists $::without_credit $port $side]} {
    return 0.0
  }
  return [expr {[dict get $::with_credit $port $side] - [dict get $::without_credit $port $side]}]
}

set arrivals {}
set converted {}
set delays 0
set credited 0
set output_clocks {}
foreach line $lines {
  if {[regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (\[get_ports \{([^\}]*)\}\])$} \
      $line -> command value middle name ports port]} {
    if {![dict exists $arrivals $name]} {
      set pin [get_pins $name]
      dict set arrivals $name [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    lassign [dict get $arrivals $name] early late
    set side [expr {[string first " -max" $middle] >= 0 ? "max" : "min"}]
    if {$command eq "set_input_delay"} {
      set value [expr {$value + ($side eq "max" ? $late : $early)}]
    } else {
      set credit [common_path_credit $port $side]
      if {abs($credit) > 1e-6} {
        incr credited
      }
      if {[regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $middle -> clock]} {
        dict lappend output_clocks $port $clock
      } else {
        lappend failures "no clock in: $line"
      }
      set value [expr {$side eq "max" ? $value - $early - $credit : $value - $late + $credit}]
    }
    lappend converted [format "%s %.4f %s %s" $command $value $middle $ports]
    incr delays
    continue
  }
  if {[llength $converted] == 0 && ![string match "current_design *" $line]} {
    continue
  }
  if {[string match "*reference_pin*" $line] || [regexp {^\s*source\s} $line]} {
    lappend failures "line left unconverted: $line"
  }
  lappend converted $line
}
dict for {port clocks} $output_clocks {
  if {[llength [lsort -unique $clocks]] > 1} {
    lappend failures "$port has output delays for more than one clock, and its one credit can't serve both"
  }
}
if {$delays == 0} {
  lappend failures "no port delay with a reference register in the written constraints"
}

# header
set header [list \
  "# $level, mode $mode, corner $corner, in ps and fF" \
  "# Written by scripts/handoff_sdc.tcl from $source_sdc on the routed netlist and its $corner parasitics." \
  "# Port delays count from the clock edge. They hold the clock's arrival at the reference register below," \
  "# and each output delay the common clock path credit that keeps its port's worst slack."]
dict for {name times} $arrivals {
  lappend header [format "#   %s early %.2f ps, late %.2f ps" $name {*}$times]
}
set file [open $out w]
puts $file [join [concat $header $converted] "\n"]
close $file

set file [open $out.sourced w]
puts $file $sourced
close $file
puts "handoff_sdc $level $mode $corner sourced [dict filter $sourced script {name value} {expr {[string first " " $name] < 0}}]"
puts "handoff_sdc $level $mode $corner wrote $out: $delays port delays, $credited with credit, [dict size $arrivals] reference registers"
foreach failure $failures {
  puts "handoff_sdc $level $mode $corner FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
