# 900 MHz grade, clock tree stage: scan chains stitched again, by clock-tree leaf
#
# The first stitch (flow/common/scan_stitch.tcl) orders each chain by location, before there is a
# tree. Once the tree is built, half of the shift paths run from a flop on one leaf to a flop on
# another, and in the tile at 1.111 ns such links were 1,737 of the 1,751 shift paths with less than
# the 10 ps hold margin at FF (clock tree stage of the grade's first run); links within one leaf
# were 14. Hold repair then spent 4,531 of the tile's 5,559 hold buffers on shift paths.
#
# Here each clock domain's flops are cut again into the same number of chains, leaf by leaf: the
# leaves are sorted west to east by their centre and cut into groups of about equal flop count, one
# a chain. A chain runs north through the west half of its leaves and back south through the east
# half, as the first stitch did, and takes each leaf's flops in a row, so that it changes leaf only
# once per leaf. The chains keep their scan ports, their clock and the rule that no chain ends on a
# synchronizer's first stage.

set block [ord::get_db_block]

proc scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain's head: the net behind a scan input port and its buffer, and the first flop of the chain,
# which may sit behind inverters that repair put in; none where the port leads into a partition,
# whose chains are its own.
proc chain_head {port} {
  set head [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set sinks [lsearch -all -inline -not [lmap iterm [$head getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $sinks] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      break
    }
    set head [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
  }
  set nets [list $head]
  for {set depth 0} {[llength $nets] > 0 && $depth < 8} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $head [$iterm getInst]]
        }
        if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return [list "NULL" ""]
}

# the root clock port of a flop and the leaf net of its clock pin
proc flop_clock {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  set net $leaf
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $leaf]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan restitch: [$inst getName] has no clock port"
}

# chains as the first stitch left them: each own scan input port and the first flop behind it
set heads {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lassign [chain_head [$bterm getName]] net first
    if {$first ne ""} {
      lappend heads [list [$bterm getName] $net $first]
    }
  }
}

# A chain's tail: the pin that takes the last flop's output on the way to a scan output port. It is
# the input of the first cell, counted back from the port, whose output goes nowhere but toward the
# port (the chain's output buffer or the port's buffer), or the port itself, so that no functional
# load moves with it. None where the port is driven from a partition. Placement may have taken the
# chain's output buffer out, so the tail is found from the port.
proc chain_tail {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set tail $bterm
  set exclusive 1
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match SDFH* [$master getName]]} {
      return $tail
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      return ""
    }
    set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
    set exclusive [expr {$exclusive && $loads + [llength [$net getBTerms]] == 1}]
    if {$exclusive} {
      set tail [[$driver getInst] findITerm A]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The first stitch joined the k-th free scan input, by bit, to the k-th free scan output. The
# chains are found by their ends and paired in that order.
set tails {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName]  -> bit]} {
    set tail [chain_tail [$bterm getName]]
    if {$tail ne ""} {
      lappend tails [list $bit $tail]
    }
  }
}
set tails [lsort -integer -index 0 $tails]
set heads [lsort -integer -index 3 [lmap head $heads {
  regexp {^scan_in\[(\d+)\]$} [lindex $head 0] -> bit
  concat $head $bit
}]]
if {[llength $heads] != [llength $tails]} {
  error "scan restitch: [llength $heads] chain heads and [llength $tails] chain tails"
}
set chains_of [dict create]
foreach head $heads tail $tails {
  lassign $head port net first
  lassign [flop_clock $first] domain leaf
  dict lappend chains_of $domain [list [lindex $tail 1] $port $net]
}

# every scan flop by clock root and leaf
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [flop_clock $inst] domain leaf
    dict lappend flops_of $domain [list [$leaf getName] $inst]
  }
}

set report [open $out/scan_chains_by_leaf.rpt w]
set moved 0
dict for {domain chains} $chains_of {
  # chains of the domain in the order of their scan inputs, as the first stitch cut its strips
  # west to east
  set count [llength $chains]

  # leaves with their flops and centre
  set leaves [dict create]
  foreach entry [dict get $flops_of $domain] {
    lassign $entry leaf inst
    dict lappend leaves $leaf $inst
  }
  set leaf_rows {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [scan_centre $inst] fx fy
      incr x $fx
      incr y $fy
    }
    set n [llength $members]
    lappend leaf_rows [list [expr {$x / $n}] [expr {$y / $n}] $leaf $members]
  }
  set leaf_rows [lsort -integer -index 0 $leaf_rows]
  set total [llength [dict get $flops_of $domain]]

  # whole leaves into groups of about total / count flops, west to east
  set groups {}
  set group {}
  set taken 0
  foreach row $leaf_rows {
    lappend group $row
    incr taken [llength [lindex $row 3]]
    if {[llength $groups] < $count - 1 && $taken >= ([llength $groups] + 1) * $total / $count} {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group
  while {[llength $groups] < $count} {
    lappend groups {}
  }

  for {set g 0} {$g < $count} {incr g} {
    set rows [lindex $groups $g]
    set half [expr {[llength $rows] / 2}]
    set north [lsort -integer -index 1 [lrange $rows 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $rows $half end]]
    set order {}
    foreach row $north {
      set members [lmap inst [lindex $row 3] {list {*}[scan_centre $inst] $inst}]
      lappend order {*}[lmap m [lsort -integer -index 1 $members] {lindex $m 2}]
    }
    foreach row $south {
      set members [lmap inst [lindex $row 3] {list {*}[scan_centre $inst] $inst}]
      lappend order {*}[lmap m [lsort -integer -decreasing -index 1 $members] {lindex $m 2}]
    }
    if {[llength $order] == 0} {
      error "scan restitch: domain $domain has no leaves for chain $g of $count"
    }

    # no chain ends on a synchronizer's first stage or on a flop fed from a port
    for {set k [expr {[llength $order] - 1}]} {$k > 0} {incr k -1} {
      set inst [lindex $order $k]
      set data [[$inst findITerm D] getNet]
      if {![regexp {sync\.stage\\?\[0\\?\]} [$inst getName]] && ($data eq "NULL" || [llength [$data getBTerms]] == 0)} {
        break
      }
    }
    if {$k < [llength $order] - 1} {
      set order [concat [lrange $order 0 $k-1] [lrange $order $k+1 end] [list [lindex $order $k]]]
    }

    lassign [lindex $chains $g] tail port head_net
    set previous $head_net
    set changes 0
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous} {
        $si connect $previous
        incr changes
      }
      set previous [[$inst findITerm QN] getNet]
    }
    $tail connect $previous
    # the chain's own output buffer moves to the new last flop
    if {[$tail getTypeName] eq "dbITerm" && [string match scan_out_buffer_* [[$tail getInst] getName]]} {
      lassign [scan_centre [lindex $order end]] x y
      [$tail getInst] setLocation $x $y
      [$tail getInst] setPlacementStatus PLACED
    }
    incr moved $changes
    puts $report [format "chain %d clock %s in %s flops %d leaves %d" $g $domain $port [llength $order] [llength $rows]]
  }
}
close $report

# Inverters and buffers that repair put in front of a scan input alone now drive nothing.
set removed 0
for {set round 0} {$round < 8} {incr round} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [string match scan_out_buffer_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1)} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
detailed_placement
puts "scan restitch: [dict size $chains_of] clock domains, $moved scan inputs joined anew, $removed idle buffers removed"
