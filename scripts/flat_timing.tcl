# Flat timing of the whole engine in one mode at one corner, from every level's routed netlist and
# parasitics, or of one partition alone when no partitions are given

# Partitions alone against flat, from the runs' reports
if {[info exists ::env(FLAT_COMPARE)]} {
  set alone {}
  set flat {}
  foreach report $::env(FLAT_COMPARE) {
    if {![file isfile $report]} {
      puts "flat compare FAIL missing $report"
      exit 1
    }
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^alone \S+ (\S+) (\S+) (inside|crossing) (\S+) \S+ setup (\S+) ps .*, hold (\S+) ps} $line \
        -> mode corner kind level setup hold]} {
        dict set alone [list $mode $corner $level $kind] [list $setup $hold]
      } elseif {[regexp {^flat (\S+) (\S+) (inside|crossing) (\S+) (\S+) setup (\S+) ps .*, hold (\S+) ps} $line \
        -> mode corner kind level copy setup hold]} {
        set key [list $mode $corner $level $kind]
        if {[dict exists $flat $key]} {
          lassign [dict get $flat $key] worst_setup setup_copy worst_hold hold_copy
          if {$setup < $worst_setup} {
            set worst_setup $setup
            set setup_copy $copy
          }
          if {$hold < $worst_hold} {
            set worst_hold $hold
            set hold_copy $copy
          }
          dict set flat $key [list $worst_setup $setup_copy $worst_hold $hold_copy]
        } else {
          dict set flat $key [list $setup $copy $hold $copy]
        }
      }
    }
    close $stream
  }
  if {[dict size $alone] == 0} {
    puts "flat compare FAIL no partition's own figures in the reports"
    exit 1
  }
  set missing 0
  foreach key [lsort [dict keys $alone]] {
    lassign $key mode corner level kind
    if {![dict exists $flat $key]} {
      puts "flat compare FAIL no flat figure for $kind paths of $level in $mode at $corner"
      incr missing
      continue
    }
    lassign [dict get $alone $key] setup hold
    lassign [dict get $flat $key] flat_setup setup_copy flat_hold hold_copy
    puts [format "flat compare %s %s %s %s: setup %s alone, %s flat (%+.2f, %s), hold %s alone, %s flat (%+.2f, %s) ps" \
      $mode $corner $level $kind $setup $flat_setup [expr {$flat_setup - $setup}] $setup_copy \
      $hold $flat_hold [expr {$flat_hold - $hold}] $hold_copy]
  }
  exit [expr {$missing > 0}]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set build $::env(FLAT_BUILD)
set top $::env(FLAT_TOP)
set partitions $::env(FLAT_PARTITIONS)
set out $::env(FLAT_OUT)
file mkdir $out

# A level's routed files come from FLAT_DIR_<level> where that is set, as for the base's rebuild
# partition in the revision, and from the build folder otherwise.
proc level_dir {level} {
  if {[info exists ::env(FLAT_DIR_$level)]} {
    return $::env(FLAT_DIR_$level)
  }
  return $::build/$level
}

if {[llength $partitions] > 0} {
  set tag "flat $mode $corner"
} else {
  set tag "alone $top $mode $corner"
}

# inputs
set failures {}
if {$mode ni {func shift}} {
  lappend failures "mode $mode is not one of func and shift"
}
if {$corner ni {SS TT FF}} {
  lappend failures "corner $corner is not one of SS, TT and FF"
}
set libs $::env(FLAT_LIBS)
if {[llength $libs] == 0} {
  lappend failures "no Liberty given for corner $corner"
}
set inputs [concat $libs [list $::env(FLAT_SDC)]]
foreach level [concat $partitions [list $top]] {
  lappend inputs [level_dir $level]/final.v [level_dir $level]/final_$corner.spef
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend failures "missing $file"
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "$tag FAIL $failure"
  }
  exit 1
}

# libraries and netlists
foreach lib $libs {
  read_liberty $lib
}
foreach level $partitions {
  read_verilog [level_dir $level]/final.v
}
read_verilog [level_dir $top]/final.v
link_design $top

# partition copies
set copies {}
foreach level $partitions {
  set cells [get_cells -quiet -filter "ref_name == $level" *]
  if {[llength $cells] == 0} {
    puts "$tag FAIL no copy of $level in $top"
    exit 1
  }
  foreach cell $cells {
    dict set copies [get_full_name $cell] $level
  }
}

# Parasitics are read again after the constraints, since a load that the SDC sets later is timed
# wrongly until then.
proc read_parasitics {} {
  read_spef [level_dir $::top]/final_$::corner.spef
  dict for {copy level} $::copies {
    read_spef -path $copy [level_dir $level]/final_$::corner.spef
  }
}
read_parasitics

# Unannotated drivers are tie cells and memory outputs that nothing reads. A driver that reaches a
# load without parasitics means a netlist and its SPEF do not match.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set bare 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially} $name -> count]} {
    incr bare $count
    continue
  }
  set pin [get_pins -quiet $name]
  if {$name eq "" || [llength $pin] != 1} {
    continue
  }
  incr unannotated
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] > 0} {
    incr bare
  }
}
if {$bare > 0} {
  lappend failures "$bare drivers reach loads without parasitics"
}

# constraints
# The port budgets count from the mean clock arrival at the top's own registers, as in the top's
# own sign-off, where the partitions are macros. Read flat, the partitions' registers would pull that
# mean 40 to 55 ps early, so we narrow the clock procedures that the SDC sources to the top's registers.
proc own_registers_only {command code result operation} {
  if {![string match *sdc.tcl [lindex $command end]] || [info commands ::clock_arrival::all_sinks] ne ""} {
    return
  }
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {scene pins} [::clock_arrival::all_sinks $clock] {
      dict for {pin latency} $pins {
        if {[lindex [split [get_full_name $pin] /] 0] ni [dict keys $::copies]} {
          dict set found $scene $pin $latency
        }
      }
    }
    return $found
  }
}
set ::clock_tree_built 1
set ::env(TIMING_MODE) $mode
trace add execution source leave own_registers_only
read_sdc $::env(FLAT_SDC)
trace remove execution source leave own_registers_only
if {[info commands ::clock_arrival::all_sinks] eq ""} {
  lappend failures "the SDC sourced no clock arrival procedures, so the port budgets are not the top's own"
}
set_propagated_clock [all_clocks]
read_parasitics
set references {}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  if {[lsearch $words -reference_pin] < 0} {
    lappend failures "[get_name $clock] has no reference register for its port budgets"
    continue
  }
  lappend references [format "%s at %s (%.1f ps)" [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

set summary [open $out/timing.rpt w]
proc note {line} {
  puts $::summary "$::tag $line"
  puts "$::tag $line"
}
note "netlists [join [lmap level [concat [list $top] $partitions] {file normalize [level_dir $level]/final.v}] {, }]"
note "copies [join [lmap {copy level} $copies {string cat $copy " " $level}] {, }]"
note "unannotated drivers $unannotated, none with a load"
note "port budgets count from [join $references {, }]"

# slack by capture clock
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  set figures {}
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend failures "no $side path reaches $clock"
      lappend figures none none
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    set total 0.0
    if {$worst < 0} {
      lappend failures [format "%s %s slack %.1f ps" $clock [expr {$side eq "max" ? "setup" : "hold"}] $worst]
      foreach end [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $end slack]}]
      }
    }
    lappend figures [format %.1f $worst] [format %.1f $total]
  }
  note [format "%s setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps" $clock {*}$figures]
}

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
note [format "all setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $setup [expr {[sta::total_negative_slack_cmd max] * 1e12}] $hold [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
if {$setup < 0 || $hold < 0} {
  lappend failures [format "worst slack %.1f ps setup, %.1f ps hold" $setup $hold]
}

# worst endpoints of each level
set endpoints [dict create $top [all_outputs]]
foreach pin [all_registers -data_pins] {
  set group [lindex [split [get_full_name $pin] /] 0]
  if {$group ni [dict keys $copies]} {
    set group $top
  }
  dict lappend endpoints $group $pin
}
dict for {group pins} $endpoints {
  set figures {}
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      lappend figures none -
      continue
    }
    set end [lindex $ends 0]
    lappend figures [format %.1f [get_property $end slack]] [get_full_name [get_property $end endpoint]]
  }
  note [format "endpoints %s: setup %s ps at %s, hold %s ps at %s" $group {*}$figures]
}

# Paths inside each partition and across its edge. Alone, the edge is the partition's ports with
# their budgets. Flat, it is the copy's pins in the top.
proc worst {side filters} {
  set found {}
  foreach filter $filters {
    foreach end [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack] {
      set slack [get_property $end slack]
      if {$found eq "" || $slack < [lindex $found 0]} {
        set found [list $slack [get_full_name [get_property $end startpoint]] \
          [get_full_name [get_property $end endpoint]] $filter]
      }
    }
  }
  return $found
}

if {[dict size $copies] > 0} {
  set parts $copies
} else {
  set parts [dict create $top $top]
}
set registers {}
foreach cell [all_registers -cells] {
  set part [lindex [split [get_full_name $cell] /] 0]
  if {[dict size $copies] == 0} {
    set part $top
  }
  dict lappend registers $part $cell
}
close [open $out/paths.rpt w]
dict for {part level} $parts {
  if {![dict exists $registers $part]} {
    lappend failures "no register in $part"
    continue
  }
  set cells [dict get $registers $part]
  set kinds [dict create inside [list [list -from $cells -to $cells]]]
  if {[dict size $copies] > 0} {
    dict set kinds crossing [list [list -through [get_pins $part/*]]]
  } else {
    dict set kinds crossing [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
  }
  dict for {kind filters} $kinds {
    set figures {}
    foreach side {max min} {
      set found [worst $side $filters]
      if {$found eq ""} {
        lappend failures "no $side path $kind $part"
        lappend figures none - -
        continue
      }
      lappend figures [format %.2f [lindex $found 0]] [lindex $found 1] [lindex $found 2]
      report_checks -path_delay $side {*}[lindex $found 3] -group_path_count 1 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $out/paths.rpt
    }
    note [format "%s %s %s setup %s ps from %s to %s, hold %s ps from %s to %s" $kind $level $part {*}$figures]
  }
}

# clock latency by level
set clocks_report $out/clocks.rpt
report_clock_latency -digits 1 > $clocks_report
report_clock_skew -digits 1 >> $clocks_report
report_clock_skew -hold -digits 1 >> $clocks_report
foreach clock $clocks {
  set late {}
  set early {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set group [lindex [split [get_full_name $pin] /] 0]
    if {$group ni [dict keys $copies]} {
      set group $top
    }
    dict lappend late $group [get_property $pin arrival_max_rise]
    dict lappend early $group [get_property $pin arrival_min_rise]
  }
  if {![dict exists $late $top]} {
    lappend failures "$clock reaches no register of $top"
    continue
  }
  set own [expr {[tcl::mathop::+ {*}[dict get $late $top]] / [llength [dict get $late $top]]}]
  dict for {group times} $late {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note [format "latency %s %s: %d registers, early %.1f ps, late %.1f ps, mean late %.1f ps (%+.1f ps on the top's)" \
      $clock $group [llength $times] [tcl::mathfunc::min {*}[dict get $early $group]] \
      [tcl::mathfunc::max {*}$times] $mean [expr {$mean - $own}]]
  }
}

# skew from the timer's own report, with uncertainty and pessimism removal
foreach side {setup hold} {
  set option [expr {$side eq "hold" ? "-hold" : "-setup"}]
  foreach clock $clocks {
    with_output_to_variable text {report_clock_skew $option -clock [get_clocks $clock] -digits 1}
    if {![regexp "(-?\[0-9.\]+) $side skew" $text -> skew]} {
      lappend failures "no $side skew read for $clock"
      continue
    }
    note "skew $clock $side $skew ps"
  }
}

foreach failure $failures {
  note "FAIL $failure"
}
if {[llength $failures] > 0} {
  close $summary
  exit 1
}
note PASS
close $summary
