# Pin rows along one die edge

# Bits of a port in index order, least significant first; a scalar port
# gives its own name.
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {$bits eq {}} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc expand_ports {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[port_bits $name]
  }
  return $pins
}

# Places the ports in order along an edge, from start (um along the edge,
# west to east or south to north) at the given pitch, and returns the
# position after the last pin.
proc place_pin_row {names edge layer start pitch} {
  lassign $::die_area die_lx die_ly die_ux die_uy
  set position $start
  foreach pin [expand_ports $names] {
    switch $edge {
      south {set location [list $position $die_ly]}
      north {set location [list $position $die_uy]}
      west {set location [list $die_lx $position]}
      east {set location [list $die_ux $position]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc pin_row_length {names pitch} {
  return [expr {[llength [expand_ports $names]] * $pitch}]
}
