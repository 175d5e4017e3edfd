# Box-delete revision's top: settings of its ECO floorplan

# The ECO floorplan takes the base's floorplan cells and grid but not its routing blockages, so the
# M7 blockage over the rebuild partition is made again.
source flow/kdt_top/rebuild_m7_blockage.tcl
