# Setup endpoints of one level below a slack bar, counted by unit, and the level's worst paths.
# Times are in the libraries' unit, ps. Reads a synthesized netlist with ideal clocks, or a routed one with its parasitics and the clock
# tree propagated, under the level's SDC in the speed grade that SPEED_GRADE names.
#
# UNITS_LEVEL, UNITS_NETLIST, UNITS_LIBS, UNITS_SDC, UNITS_OUT; UNITS_SPEF for a routed netlist;
# UNITS_BAR (ps, default 0), UNITS_DEPTH (name components of a unit, default 2), UNITS_PATHS
# (worst paths to list, default 5). The report's last line is "endpoint_units LEVEL: done" or a
# FAIL line, and a run that stops before it failed.

set level $::env(UNITS_LEVEL)
set netlist $::env(UNITS_NETLIST)
set libs $::env(UNITS_LIBS)
set sdc $::env(UNITS_SDC)
set out $::env(UNITS_OUT)
set spef [expr {[info exists ::env(UNITS_SPEF)] ? $::env(UNITS_SPEF) : ""}]
set bar [expr {[info exists ::env(UNITS_BAR)] ? $::env(UNITS_BAR) : 0}]
set depth [expr {[info exists ::env(UNITS_DEPTH)] ? $::env(UNITS_DEPTH) : 2}]
set path_count [expr {[info exists ::env(UNITS_PATHS)] ? $::env(UNITS_PATHS) : 5}]

set missing {}
foreach file [concat $libs [list $netlist $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "endpoint_units $level: FAIL, missing [join $missing {, }]"
  exit 1
}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level
set ::env(TIMING_MODE) func
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
} else {
  set ::clock_tree_built 0
}
read_sdc $sdc
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# unit of an endpoint: the first name components of its instance, which keep the RTL's hierarchy
proc unit_of {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  set parts [split $name .]
  if {[llength $parts] <= 1} {
    # a partition's pin at the top, or the level's own glue
    return [expr {[string match u_* $name] ? $name : "(level's own)"}]
  }
  return [join [lrange $parts 0 [expr {min($::depth, [llength $parts] - 1) - 1}]] .]
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $bar -sort_by_slack]
set counts [dict create]
set worst [dict create]
foreach end $ends {
  set unit [unit_of [get_property $end endpoint]]
  set slack [get_property $end slack]
  dict incr counts $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}

set file [open $out w]
set period [get_property [lindex [all_clocks] 0] period]
puts $file "Setup endpoints of $level below $bar ps, by unit"
puts $file "netlist $netlist, [expr {$spef eq "" ? "ideal clocks" : "parasitics $spef, propagated clocks"}]"
puts $file "SDC $sdc, speed grade $::env(SPEED_GRADE), [get_full_name [lindex [all_clocks] 0]] period [format %.0f $period] ps"
puts $file ""
puts $file [format "%-40s %9s %12s" unit endpoints "worst (ps)"]
set rows {}
dict for {unit count} $counts {
  lappend rows [list $unit $count [dict get $worst $unit]]
}
foreach row [lsort -real -index 2 $rows] {
  puts $file [format "%-40s %9d %12.1f" {*}$row]
}
puts $file [format "%-40s %9d" total [llength $ends]]
puts $file ""

# worst paths: start, end, slack and the cells on the data path
puts $file "Worst $path_count paths"
set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
  set cells 0
  set adders 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
      if {[string match "FA*" [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr adders
      }
    }
  }
  puts $file [format "%8.1f ps  %s -> %s, %d cells (%d full adders)" \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $cells $adders]
}
puts $file ""
puts $file "endpoint_units $level: done"
close $file
puts "endpoint_units $level: [llength $ends] endpoints below $bar ps, report $out"
