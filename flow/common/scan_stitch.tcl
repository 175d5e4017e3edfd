# Scan chains, stitched by location after the first global placement

set block [ord::get_db_block]

# Root clock port of a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input {CLK A} {
      set next [$inst findITerm $input]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain must not end on the first stage of a synchronizer, whose data
# comes from another clock domain. Synchronizers are the kdt_sync wrapper,
# whose first stage is named stage[0] (escaped in the database); its reset
# gating hides the foreign flop behind a gate, so we go by the name. A flop
# fed straight from a port counts too.
proc first_sync_stage {inst} {
  if {[regexp {sync\.stage\\?\[0\\?\]} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Free scan ports: inputs that drive nothing and outputs that nothing
# drives. Bits that the netlist already joins belong to partitions.
proc free_scan_ports {base} {
  set ports {}
  foreach name [port_bits $base] {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend ports $name
    }
  }
  return $ports
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend scan_flops [clock_root [$inst findITerm CLK]] $inst
  }
}

set free_inputs [free_scan_ports scan_in]
set free_outputs [free_scan_ports scan_out]
set chain_count 0
dict for {domain count} $scan_chains {
  incr chain_count $count
}
if {[llength $free_inputs] != $chain_count || [llength $free_outputs] != $chain_count} {
  error "scan: $chain_count chains planned, [llength $free_inputs] free scan_in and [llength $free_outputs] free scan_out bits"
}
foreach domain [dict keys $scan_flops] {
  if {![dict exists $scan_chains $domain]} {
    error "scan: flops on clock '$domain' have no chain"
  }
}

set chain_index 0
set report [open $out/scan_chains.rpt w]
dict for {domain count} $scan_chains {
  set flops {}
  foreach inst [dict get $scan_flops $domain] {
    lappend flops [list {*}[flop_centre $inst] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]

  # The domain's flops are cut into vertical strips of equal count, one a
  # chain. A chain runs north through the west half of its strip and back
  # south through the east half, so both ends lie near the pins on the
  # south edge. SDFH has only QN, so every flop inverts the shifted data.
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set north [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set chain [lmap flop [concat $north $south] {lindex $flop 2}]

    # An overlong chain is stitched all the same and reported; the
    # floorplan check holds the chains to their limit.
    if {[llength $chain] > $scan_chain_limit} {
      puts "WARNING scan: chain $chain_index has [llength $chain] flops, over $scan_chain_limit"
    }
    for {set k [expr {[llength $chain] - 1}]} {$k > 0} {incr k -1} {
      if {![first_sync_stage [lindex $chain $k]]} {
        break
      }
    }
    if {$k < [llength $chain] - 1} {
      set chain [concat [lrange $chain 0 $k-1] [lrange $chain $k+1 end] [list [lindex $chain $k]]]
    }

    set scan_in [lindex $free_inputs $chain_index]
    set scan_out [lindex $free_outputs $chain_index]
    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous
      }
    }

    # A buffer of its own drives each scan output, so the port never
    # hangs on a functional net.
    set port [$block findBTerm $scan_out]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block $scan_out]
      $port connect $port_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain_index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [flop_centre [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report [format "chain %d clock %s in %s out %s flops %d" \
      $chain_index $domain $scan_in $scan_out [llength $chain]]
    incr chain_index
  }
}
close $report
global_connect
puts "scan stitch: $chain_index chains"
