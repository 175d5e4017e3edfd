# kdt_rebuild pins: one row on the east edge, below the SRAMs, facing the
# top's update path

# South to north: clock and scan, link from the tiles, link to the tiles
set pin_order {
  clk_core rst_core_n scan_en scan_mode scan_in scan_out
  tr_valid tr_data rt_valid rt_data
}
set pin_pitch 0.144

lassign $core_area core_lx core_ly core_ux core_uy
set logic_top [expr {$core_uy - 42.0}]
set row_length [pin_row_length $pin_order $pin_pitch]
set row_start [expr {($core_ly + $logic_top - $row_length) / 2}]
place_pin_row $pin_order east $pin_layer $row_start $pin_pitch
