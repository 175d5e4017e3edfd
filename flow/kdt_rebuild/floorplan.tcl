# kdt_rebuild macros: four back-to-back pairs of buffer SRAMs along the
# north edge, with pin channels between the pairs and at both ends

set block [ord::get_db_block]
set buffer_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend buffer_rams [$inst getName]
  }
}
set buffer_rams [lsort -dictionary $buffer_rams]
if {[llength $buffer_rams] != 8} {
  error "rebuild expects 8 buffer SRAMs, has [llength $buffer_rams]"
}

lassign $core_area core_lx core_ly core_ux core_uy
set ram_width 16.72
set ram_height 42.0
set channel [expr {($core_ux - $core_lx - 8 * $ram_width) / 5}]
set y [snap_down [expr {$core_uy - $ram_height}]]

# In each pair the west SRAM keeps its pins on the west and the east one
# is mirrored, so every channel but the two end ones serves two SRAMs.
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_lx + ($pair + 1) * $channel + 2 * $pair * $ram_width}]
  place_macro -macro_name [lindex $buffer_rams [expr {2 * $pair}]] -location [list $x $y] -orientation R0
  place_macro -macro_name [lindex $buffer_rams [expr {2 * $pair + 1}]] \
    -location [list [expr {$x + $ram_width}] $y] -orientation MY
}
