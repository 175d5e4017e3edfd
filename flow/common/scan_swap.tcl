# Scan flops in place of plain ones, after the floorplan

# Every flop without an asynchronous reset becomes an SDFH of the same
# drive and threshold, enabled by scan_en. Reset synchronizers, the only
# flops with an asynchronous reset, stay out of the chains. Scan data
# inputs stay open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set pin_nets {}
  foreach pin {D CLK QN} {
    dict set pin_nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $pin_nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Scan outputs that the netlist ties low, straight or through port
# buffers, are freed for the chains. The port leaves its net, and the
# buffers and tie cells that then drive nothing go.
proc constant_driver {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match {scan_out*} [$bterm getName]] || $net eq "NULL" || ![constant_driver $net]} {
    continue
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

global_connect
puts "scan swap: $swapped flops"
