# Bad-input run of the grade's scan restitch hook (grade/900/5_clock_tree.tcl)
#
# Reads a level's clock tree stage of the grade, spoils it as RESTITCH_CASE says and runs the hook on
# it in memory; nothing is saved, and the hook's chain report goes to RESTITCH_OUT/CASE.
#   none   nothing spoiled: the hook must run through; the scan inputs it joins anew are counted
#   tail   the first scan output of an own chain taken off its net: a chain without its tail, which
#          the hook must refuse
#   head   the first scan input of an own chain taken off its net: a chain without its head, which
#          the hook must refuse
#   clock  the clock pin of a scan flop taken off its net: a flop with no clock root, which the hook
#          must refuse
# Prints "restitch_bad CASE: PASS ..." or "restitch_bad CASE: FAIL ..." and exits 1 on a fail.

source flow/common/setup.tcl
source $::env(FLOW_HOOKS)
load_stage 5_clock_tree

set case $::env(RESTITCH_CASE)
set hook $::env(RESTITCH_HOOK)
set ::out $::env(RESTITCH_OUT)/$case
file mkdir $::out
set block [ord::get_db_block]

# The first scan port, by bit, of a chain of this level's own (not one that runs through a
# partition): for an output, one driven by a scan flop behind buffers; for an input, one that reaches
# a scan flop's SI behind buffers and inverters.
proc own_scan_flop {net direction} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    if {$direction eq "out"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return 0
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match SDFH* $master]} {
        return 1
      }
      if {![regexp {^(BUF|HB)} $master]} {
        return 0
      }
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return 1
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      set net $next
    }
  }
  return 0
}

proc port_off {prefix direction} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${prefix}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit] && [$bterm getNet] ne "NULL"
        && [own_scan_flop [$bterm getNet] $direction]} {
      lappend ports [list $bit $bterm]
    }
  }
  if {[llength $ports] == 0} {
    puts "restitch_bad $::case: FAIL, no port $prefix of an own chain to spoil"
    exit 1
  }
  set bterm [lindex [lsort -integer -index 0 $ports] 0 1]
  $bterm disconnect
  return [$bterm getName]
}

switch -- $case {
  none {
    set spoiled "nothing"
  }
  tail {
    set spoiled [port_off scan_out out]
  }
  head {
    set spoiled [port_off scan_in in]
  }
  clock {
    set spoiled ""
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        set spoiled "[$inst getName]/CLK"
        break
      }
    }
    if {$spoiled eq ""} {
      puts "restitch_bad $case: FAIL, no scan flop to spoil"
      exit 1
    }
  }
  default {
    puts "restitch_bad $case: FAIL, unknown case"
    exit 1
  }
}

# each scan flop's SI net before the hook, to count the scan inputs that the hook joins anew
proc si_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SI] getNet]
      dict set nets [$inst getName] [expr {$net eq "NULL" ? "NULL" : [$net getName]}]
    }
  }
  return $nets
}
set before [si_nets]

set failed [catch {uplevel #0 [list source $hook]} message]
regsub -all {\s+} $message " " message
if {$case eq "none"} {
  if {$failed} {
    puts "restitch_bad $case: FAIL, the hook stopped on a good input: $message"
    exit 1
  }
  set after [si_nets]
  set joined 0
  dict for {name net} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $net} {
      incr joined
    }
  }
  puts "restitch_bad $case: PASS, the hook ran through on the unspoiled stage and joined $joined of\
    [dict size $before] scan inputs anew"
} else {
  if {!$failed} {
    puts "restitch_bad $case: FAIL, the hook took a stage with $spoiled spoiled"
    exit 1
  }
  if {![string match "scan restitch:*" $message]} {
    puts "restitch_bad $case: FAIL, the hook stopped with another error: $message"
    exit 1
  }
  puts "restitch_bad $case: PASS, $spoiled spoiled, refused with \"$message\""
}
exit 0
