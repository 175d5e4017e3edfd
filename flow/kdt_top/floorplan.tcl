# kdt_top: four tiles in a row across the north, tile 0 in the west, and
# a band along the south with the rebuild partition at its west end, the
# update FIFO next to it and the query queue east of the centre

set block [ord::get_db_block]
set tiles {}
set rebuilds {}
set fifo_rams {}
set queue_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    kdt_tile {lappend tiles [$inst getName]}
    kdt_rebuild {lappend rebuilds [$inst getName]}
    fakeregfile_128x64 {lappend fifo_rams [$inst getName]}
    fakeram7_128x64 {lappend queue_rams [$inst getName]}
  }
}
set tiles [lsort -dictionary $tiles]
set fifo_rams [lsort -dictionary $fifo_rams]
if {[llength $tiles] != 4 || [llength $rebuilds] != 1 || [llength $fifo_rams] != 2 || [llength $queue_rams] != 1} {
  error "top expects 4 tiles, 1 rebuild, 2 FIFO and 1 queue SRAM, has [llength $tiles], [llength $rebuilds], [llength $fifo_rams] and [llength $queue_rams]"
}

lassign $core_area core_lx core_ly core_ux core_uy
set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set rebuild_master [[$block findInst [lindex $rebuilds 0]] getMaster]
set rebuild_height [ord::dbu_to_microns [$rebuild_master getHeight]]

# tile row along the north edge
set row_width [expr {4 * $tile_width + 3 * $channel_width}]
set tile_x [expr {($core_lx + $core_ux - $row_width) / 2}]
set tile_y [snap_down [expr {$core_uy - $tile_height}]]
foreach tile $tiles {
  place_macro -macro_name $tile -location [list $tile_x $tile_y] -orientation R0
  set tile_x [expr {$tile_x + $tile_width + $channel_width}]
}

# band: rebuild at the west end, one channel below the tiles
set band_uy [expr {$tile_y - $channel_width}]
set band_ly [snap_down [expr {$band_uy - $rebuild_height}]]
place_macro -macro_name [lindex $rebuilds 0] -location [list $core_lx $band_ly] -orientation R0
set rebuild_ux [expr {$core_lx + [ord::dbu_to_microns [$rebuild_master getWidth]]}]

# Update FIFO: the two register files back to back, west of the centre
# and next to the update pins, pins facing out to the write and read
# logic on either side.
set fifo_width 8.36
set fifo_height 33.6
set centre [expr {($core_lx + $core_ux) / 2}]
set fifo_x [expr {$centre - 24.0}]
set fifo_y [snap_down [expr {$band_uy - $fifo_height}]]
place_macro -macro_name [lindex $fifo_rams 0] -location [list $fifo_x $fifo_y] -orientation R0
place_macro -macro_name [lindex $fifo_rams 1] -location [list [expr {$fifo_x + $fifo_width}] $fifo_y] -orientation MY

# query queue east of the centre, pins facing the dispatcher in the middle
set queue_y [snap_down [expr {$band_uy - 21.6}]]
place_macro -macro_name [lindex $queue_rams 0] -location [list [expr {$centre + 24.0}] $queue_y] -orientation MY

# No logic above the band. A cell in a channel between the tiles could
# reach the band only by a horizontal wire over a tile, where the top has
# no horizontal layer, so those channels get no rows. The channel under
# the tiles is left to the links: a soft blockage keeps the placer out
# and lets repair put buffers on long links, such as tile 0's, which all
# cross the rebuild partition there.
set tile_bottom [[[$block findInst [lindex $tiles 0]] getBBox] yMin]
set band_top [[[$block findInst [lindex $rebuilds 0]] getBBox] yMax]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $tile_bottom} {
    odb::dbRow_destroy $row
  }
}
set core [$block getCoreArea]
set channel [odb::dbBlockage_create $block [$core xMin] $band_top [$core xMax] $tile_bottom]
$channel setSoft

# Tile 0's links leave that channel at the rebuild partition's north-east
# corner and turn east into the band. A soft blockage keeps the placer
# from crowding the corner with their registers.
set rebuild_box [[$block findInst [lindex $rebuilds 0]] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set mouth [odb::dbBlockage_create $block [$rebuild_box xMax] [expr {$band_top - 30 * $dbu}] \
  [expr {[$rebuild_box xMax] + 30 * $dbu}] $band_top]
$mouth setSoft
