# Checks that stop the flow: unconstrained endpoints, constraints that
# match nothing, illegal macros and unconnected supplies

proc check_stage {stage} {
  set block [ord::get_db_block]
  set faults {}

  # timing constraints
  check_setup -verbose -unconstrained_endpoints > $::out/${stage}_check_setup.rpt
  set report [read [set file [open $::out/${stage}_check_setup.rpt]]]
  close $file
  if {[string trim $report] ne ""} {
    lappend faults "unconstrained endpoints, see ${stage}_check_setup.rpt"
  }
  set log [read [set file [open $::env(FLOW_LOG)]]]
  close $file
  foreach line [split $log "\n"] {
    if {[regexp {STA-[0-9]+\].*(not found|there is no|does nothing)} $line]} {
      lappend faults "constraint matches nothing: $line"
    }
  }

  # macros: fixed, inside the core, on an allowed orientation, apart
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "macro $name is turned ([$inst getOrient])"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }

  # supplies
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }

  set file [open $::out/${stage}_checks.rpt w]
  foreach fault $faults {
    puts $file $fault
  }
  close $file
  if {[llength $faults] > 0} {
    puts "checks: [llength $faults] faults, first: [lindex $faults 0]"
    error "$stage: [llength $faults] faults, see ${stage}_checks.rpt"
  }
  puts "checks: $stage clean"
}
