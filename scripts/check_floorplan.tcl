# Holds a placed level and its flow settings to the floorplan and scan targets.
# Run in openroad with CHECK_LEVEL, CHECK_DEF and CHECK_LEFS set; exits 1 on a miss.

set level $::env(CHECK_LEVEL)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source flow/$level/settings.tcl

# targets
set targets {
  kdt_tile {utilization 0.52 growth 0.08 pin_edge south top_layer M6 grid_layer M6 chains 18}
  kdt_rebuild {utilization 0.54 growth 0.0 pin_edge east top_layer M6 grid_layer M6 chains 6}
  kdt_top {pin_edge south top_layer M7 grid_layer M9 chains 17 aspect {1.59 1.61} channel 12.0}
}
set target [dict get $targets $level]
set chain_limit 600

set block [ord::get_db_block]
set faults {}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc miss {text} {
  lappend ::faults $text
}
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization: cells, taps and macros over the core, with the growth
# still to come on the standard cells
set macro_area 0.0
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[string match fake* [$master getName]]} {
      set macro_area [expr {$macro_area + $area}]
    }
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $macros {
  if {![string match fake* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set core_area [expr {$core_area - [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set utilization [expr {($macro_area + $cell_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, free core %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {[dict exists $target utilization]} {
  set final [expr {($macro_area + $cell_area * (1 + [dict get $target growth])) / $core_area}]
  puts [format "utilization with growth %.1f%%, target %.0f%%" [expr {100 * $final}] [expr {100 * [dict get $target utilization]}]]
  if {abs($final - [dict get $target utilization]) > 0.015} {
    miss [format "utilization %.1f%% with growth, target %.0f%%" [expr {100 * $final}] [expr {100 * [dict get $target utilization]}]]
  }
}

# macros: turned by no more than a mirror, inside the core, apart, pins
# facing a free channel, and a keep-out free of cells
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    miss "macro $name is $orient, not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set channel [ord::microns_to_dbu 4.0]
  if {$orient eq "R0"} {
    set face [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set face [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
  lassign $face face_lx face_ly face_ux face_uy
  if {$face_lx < [$core xMin] || $face_ux > [$core xMax]} {
    miss "macro $name has its pins against the core edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $face_ux && [$other_box xMax] > $face_lx &&
        [$other_box yMin] < $face_uy && [$other_box yMax] > $face_ly} {
      miss "macro $name has its pins against [$other getName]"
    }
  }
}
# Keep-outs: no row within the halo of a macro, and once the cells are
# legal (CHECK_LEGAL), no cell there either.
set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
proc in_keep_out {box macro} {
  set keep_out [$macro getBBox]
  expr {[$box xMax] > [$keep_out xMin] - $::halo && [$box xMin] < [$keep_out xMax] + $::halo &&
        [$box yMax] > [$keep_out yMin] - $::halo && [$box yMin] < [$keep_out yMax] + $::halo}
}
foreach row [$block getRows] {
  foreach macro $macros {
    if {[in_keep_out [$row getBBox] $macro]} {
      miss "row [$row getName] inside the keep-out of [$macro getName]"
    }
  }
}
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  foreach inst $cells {
    foreach macro $macros {
      if {[in_keep_out [$inst getBBox] $macro]} {
        miss "cell [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}

# level-specific arrangement
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
if {$level eq "kdt_tile"} {
  set west 0
  set east 0
  set north 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
      incr west
      if {[$inst getOrient] ne "MY"} {
        miss "west column SRAM [$inst getName] is not mirrored"
      }
    } elseif {[$box xMax] == [$core xMax]} {
      incr east
    } elseif {abs([$box yMax] - [$core yMax]) < 1000} {
      incr north
    }
  }
  if {$west != 5 || $east != 5 || $north != 3} {
    miss "tile SRAMs: $west west, $east east and $north north, not 5, 5 and 3"
  }
}
if {$level eq "kdt_rebuild"} {
  foreach inst $macros {
    if {abs([[$inst getBBox] yMax] - [$core yMax]) > 1000} {
      miss "rebuild SRAM [$inst getName] is off the north edge"
    }
  }
}
if {$level eq "kdt_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
  lassign [dict get $target aspect] low high
  if {$aspect < $low || $aspect > $high} {
    miss [format "die aspect %.3f outside %s to %s" $aspect $low $high]
  }
  set tiles {}
  set rebuild ""
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      kdt_tile {lappend tiles [list [[$inst getBBox] xMin] $inst]}
      kdt_rebuild {set rebuild $inst}
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  set names [lmap tile $tiles {[lindex $tile 1] getName}]
  if {$names ne [lsort -dictionary $names]} {
    miss "tiles stand in the order $names"
  }
  set previous ""
  foreach tile $tiles {
    set box [[lindex $tile 1] getBBox]
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$gap > [dict get $target channel]} {
        miss "channel of $gap um between tiles"
      }
    }
    if {[[$rebuild getBBox] yMax] > [$box yMin]} {
      miss "rebuild reaches into the tile row"
    }
    set gap [um [expr {[$box yMin] - [[$rebuild getBBox] yMax]}]]
    if {$gap > [dict get $target channel]} {
      miss "channel of $gap um between the band and [[lindex $tile 1] getName]"
    }
    set previous $box
  }
  foreach inst $macros {
    if {$inst ne $rebuild && [[$inst getBBox] yMax] <= [[$rebuild getBBox] yMax] && [[$inst getBBox] xMin] < [[$rebuild getBBox] xMin]} {
      miss "[$inst getName] lies west of the rebuild partition"
    }
  }
}

# pins: every port on its edge, buses in index order along it
set edge [dict get $target pin_edge]
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed [$bterm getFirstPinPlacementStatus]
  set box [$bterm getBBox]
  set on_edge [switch $edge {
    south {expr {[$box yMin] == [$die yMin]}}
    north {expr {[$box yMax] == [$die yMax]}}
    west {expr {[$box xMin] == [$die xMin]}}
    east {expr {[$box xMax] == [$die xMax]}}
  }]
  if {!$on_edge} {
    miss "pin [$bterm getName] is off the $edge edge"
  }
  set along [expr {$edge in {south north} ? [$box xMin] : [$box yMin]}]
  if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus index]} {
    dict lappend buses $bus [list $index $along]
  }
  dict set pin_place [$bterm getName] $along
}
dict for {bus bits} $buses {
  set by_index [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  if {$by_index ne [lsort -integer $by_index]} {
    miss "bus $bus is out of order along the $edge edge"
  }
}
if {$level eq "kdt_top"} {
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  dict for {name along} $pin_place {
    if {[string match u_* $name] && ($along > $centre || $along < $centre - [ord::microns_to_dbu 60])} {
      miss "update pin $name is not just west of the centre"
    }
    if {[regexp {^[qr]_} $name] && $along < $centre} {
      miss "query or result pin $name is in the west half"
    }
  }
}

# routing layers: the flow's settings, and the grid as built
set tech [ord::get_db_tech]
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
lassign [split $signal_layers -] low high
if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
  miss "signals route up to $high, over $top_layer"
}
lassign [split $clock_layers -] low high
if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
  miss "clocks route up to $high, over $top_layer"
}
if {[[$tech findLayer $pin_layer] getRoutingLevel] > $top_level} {
  miss "pins on $pin_layer, over $top_layer"
}
set grid_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set grid_top [expr {max($grid_top, [$layer getRoutingLevel])}]
      }
    }
  }
}
set grid_layer [dict get $target grid_layer]
if {$grid_top != [[$tech findLayer $grid_layer] getRoutingLevel]} {
  miss "grid ends on M$grid_top, not $grid_layer"
}

# scan chains, traced from each scan_in through SI and QN
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next [[$driver getInst] findITerm CLK]
    if {$next eq "NULL"} {
      set next [[$driver getInst] findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
# The next scan flop on a net, also behind buffers and inverters that
# repair added, with the number of inverters on the way
proc next_in_chain {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list [$iterm getInst] 0]
    }
  }
  if {$depth > 6} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [set next [next_in_chain $output [expr {$depth + 1}]]] ne ""} {
        return [list [lindex $next 0] [expr {[lindex $next 1] + [string match INV* $master]}]]
      }
    }
  }
  return ""
}

# A chain must not end on the first stage of a synchronizer, whose data
# comes straight from a port or from a flop of another clock.
proc first_sync_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [set source_clock [[$driver getInst] findITerm CLK]] eq "NULL"} {
    return 0
  }
  expr {[clock_root $source_clock] ne $clock}
}

set stitched {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set clocks {}
  set last ""
  while {$net ne "NULL"} {
    lassign [next_in_chain $net 0] next inverters
    if {$next eq "" || [dict exists $stitched [$next getName]]} {
      break
    }
    dict set stitched [$next getName] 1
    incr length
    incr inversions [expr {$inverters + 1}]
    dict set clocks [clock_root [$next findITerm CLK]] 1
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr chains
  if {$length > $chain_limit} {
    miss "chain from [$bterm getName] has $length flops, over $chain_limit"
  }
  if {[dict size $clocks] != 1} {
    miss "chain from [$bterm getName] crosses clocks [dict keys $clocks]"
  }
  if {[first_sync_stage $last [lindex [dict keys $clocks] 0]]} {
    miss "chain from [$bterm getName] ends on the synchronizer stage [$last getName]"
  }
  puts "chain [$bterm getName] $length flops on [dict keys $clocks], $inversions inversions"
}
if {$chains != [dict get $target chains]} {
  miss "$chains chains of the level's own, [dict get $target chains] expected"
}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    miss "scan flop [$inst getName] is in no chain"
  }
}

foreach fault $faults {
  puts "MISS $fault"
}
if {[llength $faults] > 0} {
  puts "check_floorplan $level: [llength $faults] misses"
  exit 1
}
puts "check_floorplan $level: pass"
