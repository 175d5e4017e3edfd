# 900 MHz grade, top floorplan: the box-delete revision's M7 blockage over the rebuild partition
#
# The grade builds the top from release 1.0's floorplan scripts, not from the revision's ECO
# floorplan, so it lacked the blockage of eco/kdt_top.tcl. At 1.111 ns the timing repair buffers
# tile 0's scan_out[16] on its way to the south edge, across the rebuild partition on an M7 track
# above the strap at x = 68.96 um that ends 72 nm short of the partition's south edge. Global
# routing left that net over capacity in the gcell at (68.4, 46.2) um, the case the blockage was
# made for, so the grade takes the same blockage.

set block [ord::get_db_block]
source eco/kdt_top.tcl
