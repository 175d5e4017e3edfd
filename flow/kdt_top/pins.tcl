# kdt_top pins: every port on the south edge

# The update port sits just west of the centre in the front end's order,
# with its clock and reset on its west side. The core clock, reset and
# scan pins fill the gap at the centre, and the query and result ports
# follow east of it in the estimator's order.
set pin_pitch 0.192
lassign $core_area core_lx core_ly core_ux core_uy
set centre [expr {($core_lx + $core_ux) / 2}]

set update_pins {clk_fe rst_fe_n u_valid u_ready u_data}
set start [expr {$centre - 2.0 - [pin_row_length $update_pins $pin_pitch]}]
place_pin_row $update_pins south $pin_layer $start $pin_pitch

set core_pins {
  clk_core rst_core_n scan_en scan_mode scan_in scan_out
  q_valid q_ready q_data r_valid r_ready r_data
}
place_pin_row $core_pins south $pin_layer [expr {$centre + 2.0}] $pin_pitch
