# Floorplan and scan targets of a level's final layout, as a table
# Run in openroad with TARGETS_LEVEL, TARGETS_DEF, TARGETS_LEFS and TARGETS_OUT set.

foreach name {TARGETS_LEVEL TARGETS_DEF TARGETS_LEFS TARGETS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_targets: FAIL, $name not set"
    exit 1
  }
}
set level $::env(TARGETS_LEVEL)
foreach file [concat $::env(TARGETS_LEFS) [list $::env(TARGETS_DEF) flow/$level/settings.tcl]] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "check_targets $level: FAIL, cannot read $file"
    exit 1
  }
}
foreach lef $::env(TARGETS_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(TARGETS_DEF)} message]} {
  puts "check_targets $level: FAIL, cannot read $::env(TARGETS_DEF): $message"
  exit 1
}
source flow/$level/settings.tcl

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "check_targets $level: FAIL, $::env(TARGETS_DEF) holds no design $level"
  exit 1
}
set die [$block getDieArea]

# The core as the flow set it, since the top has no rows above its band.
lassign $core_area core_lx core_ly core_ux core_uy
set core_xmin [ord::microns_to_dbu $core_lx]
set core_ymin [ord::microns_to_dbu $core_ly]
set core_xmax [ord::microns_to_dbu $core_ux]
set core_ymax [ord::microns_to_dbu $core_uy]

# Bars from the plan. The pin groups are listed along their edge, west to
# east or south to north, as the specification's floorplan and the
# integration notes place them.
set chain_limit 600
set slvt_limit 0.32
set channel_limit 12.0
set bars {
  kdt_tile {
    utilization 0.52
    edge south
    groups {
      {rb_req rb_grant rb_done tr_valid tr_data rt_valid rt_data}
      {upd_valid upd_data upd_done upd_status}
      {clk_core rst_core_n scan_en scan_mode scan_in scan_out}
      {req_valid req_kind req_data free_valid free_kind}
      {offer_valid offer_slot offer_data accept_valid accept_slot res_valid res_data visit}
    }
  }
  kdt_rebuild {
    utilization 0.54
    edge east
    groups {
      {clk_core rst_core_n scan_en scan_mode scan_in scan_out}
      {tr_valid tr_data}
      {rt_valid rt_data}
    }
  }
  kdt_top {
    edge south
    groups {
      {clk_fe rst_fe_n u_valid u_ready u_data}
      {clk_core rst_core_n scan_en scan_mode scan_in scan_out}
      {q_valid q_ready q_data r_valid r_ready r_data}
    }
  }
}
set bar [dict get $bars $level]

set rows {}
set misses 0
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc row {target measured limit pass} {
  if {$pass eq "pass"} {
    set result pass
  } elseif {$pass eq "none"} {
    set result "no bar"
  } elseif {$pass eq "estimate"} {
    set result "not held"
  } else {
    set result MISS
    incr ::misses
  }
  lappend ::rows [list $target $measured $limit $result]
}
proc percent {value} {
  format "%.1f%%" [expr {100.0 * $value}]
}
proc physical_only {master} {
  regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]
}

# cells and macros
set macro_area 0.0
set cell_area 0.0
set logic_area 0.0
set logic_cells 0
set slvt_cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![physical_only $master]} {
    set logic_area [expr {$logic_area + $area}]
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}

# utilization: cells, taps and macros over the core
set core_size [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {($cell_area + $macro_area) / $core_size}]
set measured [format "%s (%.0f um2 cells and taps, %.0f um2 macros, %.0f um2 core)" \
  [percent $utilization] $cell_area $macro_area $core_size]
if {[dict exists $bar utilization]} {
  set limit [dict get $bar utilization]
  row utilization $measured "at most [percent $limit]" [expr {$utilization <= $limit ? "pass" : "miss"}]
} else {
  row utilization $measured "none in the plan" none
}

# The outline is sized for the box-delete revision, whose cells the plan
# puts 8% above the base revision's in the tile. We show that estimate
# beside the measured figure and hold only the measured one.
if {$level eq "kdt_tile"} {
  set grown [expr {($cell_area + 0.08 * $logic_area + $macro_area) / $core_size}]
  row "utilization, box delete" "[percent $grown] (estimate with 8% more cell area)" \
    "at most [percent [dict get $bar utilization]]" estimate
}

# SLVT share of the logic cells
set share [expr {$logic_cells > 0 ? double($slvt_cells) / $logic_cells : 1.0}]
row "SLVT share" "[percent $share] ($slvt_cells of $logic_cells cells)" "at most [percent $slvt_limit]" \
  [expr {$logic_cells > 0 && $share <= $slvt_limit ? "pass" : "miss"}]

# channels between the partitions
if {$level eq "kdt_top"} {
  set tiles {}
  set rebuild ""
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      kdt_tile {lappend tiles [list [[$inst getBBox] xMin] $inst]}
      kdt_rebuild {set rebuild $inst}
    }
  }
  if {[llength $tiles] != 4 || $rebuild eq ""} {
    row "partitions" "[llength $tiles] tiles, [expr {$rebuild eq "" ? 0 : 1}] rebuild" "4 tiles, 1 rebuild" miss
  } else {
    set tiles [lmap tile [lsort -integer -index 0 $tiles] {lindex $tile 1}]
    for {set k 1} {$k < 4} {incr k} {
      set west [lindex $tiles [expr {$k - 1}]]
      set east [lindex $tiles $k]
      set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      row "channel [$west getName] to [$east getName]" [format "%.3f um" $gap] "at most $channel_limit um" \
        [expr {$gap > 0 && $gap <= $channel_limit ? "pass" : "miss"}]
    }
    set tile_bottom [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
    set gap [um [expr {$tile_bottom - [[$rebuild getBBox] yMax]}]]
    row "channel [$rebuild getName] to tiles" [format "%.3f um" $gap] "at most $channel_limit um" \
      [expr {$gap > 0 && $gap <= $channel_limit ? "pass" : "miss"}]
  }
}

# pins: side, then group and bus order along the edge
set edge [dict get $bar edge]
set along {}
set off_edge {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set box [$bterm getBBox]
  set on_edge [switch $edge {
    south {expr {[$box yMin] == [$die yMin]}}
    north {expr {[$box yMax] == [$die yMax]}}
    west {expr {[$box xMin] == [$die xMin]}}
    east {expr {[$box xMax] == [$die xMax]}}
  }]
  if {!$on_edge || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend off_edge [$bterm getName]
  }
  dict set along [$bterm getName] [expr {$edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}
row "pin side" "[expr {$pin_count - [llength $off_edge]}] of $pin_count on the $edge edge[expr {[llength $off_edge] ? ", not [lindex $off_edge 0]" : ""}]" \
  "all on the $edge edge" [expr {[llength $off_edge] == 0 && $pin_count > 0 ? "pass" : "miss"}]

# Each port's bits in index order, then the ports of a group, then the
# groups, must run one way along the edge.
set placed {}
proc bits_of {port} {
  set bits {}
  dict for {name position} $::along {
    if {$name eq $port || ([regexp {^(.*)\[(\d+)\]$} $name -> base index] && $base eq $port)} {
      lappend bits [list [expr {$name eq $port ? 0 : $index}] $position]
      dict set ::placed $name 1
    }
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}
set order_faults {}
set previous_group_end ""
foreach group [dict get $bar groups] {
  set group_positions {}
  set previous_port_end ""
  foreach port $group {
    set positions [bits_of $port]
    if {$positions eq {}} {
      lappend order_faults "no port $port"
      continue
    }
    if {$positions ne [lsort -integer $positions]} {
      lappend order_faults "$port out of index order"
    }
    if {$level eq "kdt_top" && $previous_port_end ne "" && [lindex $positions 0] < $previous_port_end} {
      lappend order_faults "$port before the port ahead of it"
    }
    set previous_port_end [lindex $positions end]
    lappend group_positions {*}$positions
  }
  if {$group_positions eq {}} {
    continue
  }
  set low [tcl::mathfunc::min {*}$group_positions]
  set high [tcl::mathfunc::max {*}$group_positions]
  if {$previous_group_end ne "" && $low < $previous_group_end} {
    lappend order_faults "group [lindex $group 0] overlaps the one before it"
  }
  set previous_group_end $high
}
foreach name [dict keys $along] {
  if {![dict exists $placed $name]} {
    lappend order_faults "port $name in no group"
  }
}

# The update port lies in the west half and the query and result ports in
# the east half of the top.
if {$level eq "kdt_top"} {
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  dict for {name position} $along {
    if {[string match u_* $name] && $position > $centre} {
      lappend order_faults "$name in the east half"
    }
    if {[regexp {^[qr]_} $name] && $position < $centre} {
      lappend order_faults "$name in the west half"
    }
  }
}
set groups [lmap group [dict get $bar groups] {lindex $group 0}]
row "pin order" [expr {[llength $order_faults] ? "[llength $order_faults] faults, first: [lindex $order_faults 0]" : "groups [join $groups {, }] in order"}] \
  "groups in order, buses by index" [expr {[llength $order_faults] == 0 ? "pass" : "miss"}]

# Macros: not rotated, with the side that carries their signal pins open
# to the logic. A pin side is open when the strip in front of it, as deep
# as the keep-out, lies inside the core and holds no other macro.
set depth [ord::microns_to_dbu $macro_halo]
set facing 0
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX}} {
    lappend macro_faults "[$inst getName] rotated ([$inst getOrient])"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    lappend macro_faults "[$inst getName] has no connected pins"
    continue
  }
  set dx [expr {$sum_x / $count / [$box getDX]}]
  set dy [expr {$sum_y / $count / [$box getDY]}]
  if {abs($dx) >= abs($dy)} {
    set side [expr {$dx < 0 ? "west" : "east"}]
  } else {
    set side [expr {$dy < 0 ? "south" : "north"}]
  }
  switch $side {
    west {set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]}
    east {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]}
    south {set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]}
    north {set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]}
  }
  lassign $strip strip_lx strip_ly strip_ux strip_uy
  set open [expr {$strip_lx >= $core_xmin && $strip_ux <= $core_xmax && $strip_ly >= $core_ymin && $strip_uy <= $core_ymax}]
  if {!$open} {
    lappend macro_faults "[$inst getName] pins face the core edge ($side)"
    continue
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $strip_ux && [$other_box xMax] > $strip_lx &&
        [$other_box yMin] < $strip_uy && [$other_box yMax] > $strip_ly} {
      lappend macro_faults "[$inst getName] pins face [$other getName] ($side)"
      set open 0
      break
    }
  }
  incr facing $open
}
row "macro orientation" "$facing of [llength $macros] unrotated with pins to the logic[expr {[llength $macro_faults] ? ", [lindex $macro_faults 0]" : ""}]" \
  "no rotation, pins facing the logic" [expr {[llength $macro_faults] == 0 ? "pass" : "miss"}]

# Scan chains, traced from each scan_in through SI and QN, behind any
# buffers and inverters. At the top a chain that enters a partition is
# that partition's and is counted at its own level.
proc chain_step {net} {
  set queue [list [list $net 0]]
  set seen {}
  set found {}
  while {[llength $queue] > 0 && [llength $found] < 2} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]] || $depth > 40} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list out [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block [$inst getName]]
        }
      } elseif {$pin eq "SI" && [string match SDF* [$master getName]]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
set chains 0
set lengths {}
set chain_faults {}
set partition_chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set found [chain_step $net]
    if {[llength $found] != 1} {
      set end "broken after $length flops"
      break
    }
    lassign [lindex $found 0] kind what
    if {$kind ne "flop"} {
      set end $kind
      break
    }
    incr length
    if {$length > 20000} {
      set end loop
      break
    }
    set net [[$what findITerm QN] getNet]
  }
  if {$end eq "block" && $length == 0} {
    incr partition_chains
    continue
  }
  incr chains
  lappend lengths $length
  if {$end ne "out"} {
    lappend chain_faults "[$bterm getName] $end"
  } elseif {$length > $chain_limit} {
    lappend chain_faults "[$bterm getName] $length flops"
  }
}
set lengths [lsort -integer $lengths]
set measured [expr {$chains ? "$chains chains, [lindex $lengths 0] to [lindex $lengths end] flops" : "no chains"}]
if {$partition_chains} {
  append measured ", $partition_chains more in the partitions"
}
if {[llength $chain_faults]} {
  append measured ", [lindex $chain_faults 0]"
}
row "scan chains" $measured "at most $chain_limit flops each" \
  [expr {$chains > 0 && [llength $chain_faults] == 0 ? "pass" : "miss"}]

# table
set header [list target measured bar result]
set widths {}
foreach column {0 1 2 3} {
  set width [string length [lindex $header $column]]
  foreach line $rows {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set text [list "Targets of $level, from $::env(TARGETS_DEF)" "" $rule]
lappend text [format "%-*s  %-*s  %-*s  %s" [lindex $widths 0] target [lindex $widths 1] measured [lindex $widths 2] bar result]
lappend text $rule
foreach line $rows {
  lappend text [format "%-*s  %-*s  %-*s  %s" [lindex $widths 0] [lindex $line 0] [lindex $widths 1] [lindex $line 1] \
    [lindex $widths 2] [lindex $line 2] [lindex $line 3]]
}
lappend text $rule
file mkdir [file dirname $::env(TARGETS_OUT)]
set file [open $::env(TARGETS_OUT) w]
puts $file [join $text \n]
close $file
puts [join $text \n]

if {$misses > 0} {
  puts "check_targets $level: FAIL, $misses misses (table $::env(TARGETS_OUT))"
  exit 1
}
puts "check_targets $level: PASS (table $::env(TARGETS_OUT))"
