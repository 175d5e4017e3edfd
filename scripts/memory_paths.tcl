# Worst setup and hold slack of the paths that start or end at an SRAM or register file, at one
# corner, timed from sign-off's own extraction of the routed level

set level $::env(MEMORY_LEVEL)
set corner $::env(MEMORY_CORNER)
set sdc $::env(MEMORY_SDC)
set netlist $::env(MEMORY_NETLIST)
set spef $::env(MEMORY_SPEF)
set libs $::env(MEMORY_LIBS)

# inputs
set failures {}
foreach file [concat $libs [list $sdc $netlist $spef]] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend failures "missing $file"
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "memory_paths $level $corner FAIL $failure"
  }
  exit 1
}

# design and constraints as sign-off times them
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level
set ::env(TIMING_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# memory pins
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $memories] == 0} {
  puts "memory_paths $level $corner FAIL no memory instance"
  exit 1
}
set outputs {}
set inputs {}
foreach pin [get_pins -of_objects $memories] {
  set direction [get_property $pin direction]
  if {$direction eq "output"} {
    lappend outputs $pin
  } elseif {$direction eq "input" && ![regexp {/clk$} [get_full_name $pin]]} {
    lappend inputs $pin
  }
}
puts "memory_paths $level $corner [llength $memories] memories, [llength $outputs] outputs, [llength $inputs] inputs"

# One line a check and side: the worst slack and its path's two ends.
foreach {check delay} {setup max hold min} {
  foreach {side option pins} [list from -through $outputs to -to $inputs] {
    set paths [find_timing_paths -path_delay $delay $option $pins -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "memory_paths $level $corner FAIL no $check path $side a memory"
      exit 1
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set slack_ps [format %+.1f [get_property $worst slack]]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts "memory_paths $level $corner $check $side $slack_ps $start $end"
  }
}
