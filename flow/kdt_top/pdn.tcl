# kdt_top grid: an M8 and M9 mesh fed at the bumps, M7 straps down to the
# partitions and SRAMs, rails and M5/M6 straps in the band

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Band and mesh
# M8 and M9 carry no signals at the top, so both are filled with 1.6 um
# straps at the deck's 1 um spacing. The mesh carries each bump's current
# sideways to the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 get wider cut pitches: the stock arrays break the V6 and
# V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Middle of a master's VDD pins
proc supply_pin_middle {master_name layer_name} {
  set master [[ord::get_db] findMaster $master_name]
  set sum 0
  set count 0
  foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      set sum [expr {$sum + [$box xMin] + [$box xMax]}]
      incr count 2
    }
  }
  return [ord::dbu_to_microns [expr {$sum / $count}]]
}

# Partitions
# Sign-off's drop analysis takes a partition's whole current at the middle
# of each of its M6 supply pins, and a pin costs about 1.3 ohm for every
# micron between a via and that middle. So two VDD and two VSS straps
# alternate across the middle, 1.088 um apart, and the rest repeat every
# 10.8 um, which leaves most M7 tracks to the links that cross the
# partitions.
foreach master {kdt_tile kdt_rebuild} {
  set middle [supply_pin_middle $master M6]
  set width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -grid_over_boundary
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 \
    -offset [expr {fmod($middle - 0.544, 10.8)}] -starts_with POWER
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 2.72 -pitch $width \
    -offset [expr {$middle - 1.632}] -starts_with GROUND
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $master -layers {M7 M8}
}

# SRAMs
# The same holds for their M4 pins, so M5 straps cover each SRAM at a
# 1.152 um pitch from its middle, and one M7 pair straddles the middle.
foreach master {fakeregfile_128x64 fakeram7_128x64} {
  set middle [supply_pin_middle $master M4]
  set width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -grid_over_boundary \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid $master -layer M5 -width 0.12 -spacing 0.072 -pitch 1.152 \
    -offset [expr {fmod($middle - 0.096, 1.152)}] -starts_with POWER
  add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.544 -pitch $width \
    -offset [expr {$middle - 0.544}] -starts_with POWER
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $master -layers {M7 M8}
}

pdngen

source flow/kdt_top/rebuild_m7_blockage.tcl
