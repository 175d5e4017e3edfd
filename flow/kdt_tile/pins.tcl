# kdt_tile pins: one row on the south edge, facing the top's band

# West to east: rebuild link, updates, clock and scan, search requests,
# finished searches. The rebuild and update paths of the top lie west of
# the dispatcher, so the groups follow them.
set pin_order {
  rb_req rb_grant rb_done tr_valid tr_data rt_valid rt_data
  upd_valid upd_data upd_done upd_status
  clk_core rst_core_n scan_en scan_mode scan_in scan_out
  req_valid req_kind req_data free_valid free_kind
  offer_valid offer_slot offer_data accept_valid accept_slot res_valid res_data visit
}
set pin_pitch 0.096

lassign $die_area die_lx die_ly die_ux die_uy
set row_length [pin_row_length $pin_order $pin_pitch]
set row_start [expr {($die_lx + $die_ux - $row_length) / 2}]
place_pin_row $pin_order south $pin_layer $row_start $pin_pitch
