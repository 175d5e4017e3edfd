# kdt_tile macros: node SRAMs in a west and an east column and on the
# north edge, stack SRAM on the north edge

set block [ord::get_db_block]
set node_rams {}
set stack_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {lappend node_rams [$inst getName]}
    fakeram7_128x64 {lappend stack_rams [$inst getName]}
  }
}
set node_rams [lsort -dictionary $node_rams]
if {[llength $node_rams] != 12 || [llength $stack_rams] != 1} {
  error "tile expects 12 node SRAMs and one stack SRAM, has [llength $node_rams] and [llength $stack_rams]"
}

lassign $core_area core_lx core_ly core_ux core_uy
set ram_width 16.72
set ram_height 42.0

# Stacked SRAMs stand 1.08 um apart. Abutted, their edge pins and rails
# broke the M4 spacing rule at each seam.
set ram_gap 1.08

# The west column is mirrored so that both columns show their pins to the
# logic in the middle.
for {set k 0} {$k < 5} {incr k} {
  set y [snap_down [expr {$core_uy - ($k + 1) * $ram_height - $k * $ram_gap}]]
  place_macro -macro_name [lindex $node_rams $k] -location [list $core_lx $y] -orientation MY
  place_macro -macro_name [lindex $node_rams [expr {$k + 5}]] \
    -location [list [expr {$core_ux - $ram_width}] $y] -orientation R0
}

# North edge, west to east: a back-to-back pair of node SRAMs, then the
# stack SRAM. Three equal channels take the pins of the columns and of
# the pair, and the stack SRAM's pins face the pair.
set middle_lx [expr {$core_lx + $ram_width}]
set middle_ux [expr {$core_ux - $ram_width}]
set channel [expr {($middle_ux - $middle_lx - 3 * $ram_width) / 3}]
set x [expr {$middle_lx + $channel}]
set y [snap_down [expr {$core_uy - $ram_height}]]
place_macro -macro_name [lindex $node_rams 10] -location [list $x $y] -orientation R0
place_macro -macro_name [lindex $node_rams 11] -location [list [expr {$x + $ram_width}] $y] -orientation MY
set x [expr {$x + 2 * $ram_width + $channel}]
place_macro -macro_name [lindex $stack_rams 0] -location [list $x [snap_down [expr {$core_uy - 21.6}]]] -orientation R0
