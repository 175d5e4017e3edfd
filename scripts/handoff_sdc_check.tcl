# A stand-alone SDC alone in a fresh timer, against the project's SDC on the same layout and corner

set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set sdc $::env(SDC_CHECK)
set reference $::env(SDC_REFERENCE)
set netlist $::env(SDC_NETLIST)
set spef $::env(SDC_SPEF)
set libs $::env(SDC_LIBS)
set tolerance $::env(SDC_TOLERANCE)
set label "handoff_sdc_check $level $mode $corner"

proc fail {lines} {
  foreach line $lines {
    puts "$::label FAIL $line"
  }
  exit 1
}

# inputs
set failures {}
foreach file [concat $libs [list $sdc $reference $netlist $spef]] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend failures "missing $file"
  }
}
if {[llength $failures] > 0} {
  fail $failures
}
set file [open $reference]
set sourced [string trim [read $file]]
close $file
if {[catch {dict size $sourced}] || ![dict exists $sourced setup] || ![dict exists $sourced hold]} {
  fail [list "no slack figures in $reference"]
}

# The file must carry every number itself.
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern what} {{(^|\n)\s*source\s} "sources a file" {reference_pin} "names a reference pin" \
    {\$::env|\$env\(} "reads the environment"} {
  if {[regexp $pattern $text]} {
    lappend failures "$sdc $what"
  }
}

if {[llength $failures] > 0} {
  fail $failures
}

# design, then the SDC alone
unset -nocomplain ::env(TIMING_MODE) ::clock_tree_built
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level
read_spef $spef
if {[catch {read_sdc $sdc} message]} {
  fail [list "$sdc does not read: $message"]
}
read_spef $spef
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
  lappend failures "$sdc brought in the clock arrival procedures"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend failures "[get_name $clock] is not propagated"
  }
}

source scripts/handoff_sdc_slack.tcl
set alone [slack_figures]

# comparison, the level's figures first and then each port's
set worst 0.0
set rows {}
set compared 0
if {[lsort [dict keys $sourced]] ne [lsort [dict keys $alone]]} {
  lappend failures "the figures name other ports or groups than $reference"
}
dict for {name value} $sourced {
  if {![dict exists $alone $name]} {
    continue
  }
  set other [dict get $alone $name]
  incr compared
  set shown [expr {[string first " " $name] < 0}]
  if {![string is double -strict $value] || ![string is double -strict $other]} {
    if {$value ne $other} {
      lappend failures "$name: $value with the project's SDC, $other alone"
    }
    if {$shown} {
      lappend rows "$name $value/$other"
    }
    continue
  }
  set gap [expr {$other - $value}]
  if {$shown} {
    lappend rows [format "%s %.2f/%.2f" $name $value $other]
  }
  if {abs($gap) > abs($worst)} {
    set worst $gap
  }
  if {abs($gap) > $tolerance} {
    lappend failures [format "%s: %.3f ps with the project's SDC, %.3f ps alone, %+.3f ps apart" $name $value $other $gap]
  }
}
puts "$label slack (project/alone, ps): [join $rows {, }]"
puts [format "%s %d figures compared, largest gap %+.3f ps, tolerance %s ps" $label $compared $worst $tolerance]
if {[llength $failures] > 0} {
  fail $failures
}
puts "$label PASS"
