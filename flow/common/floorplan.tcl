# Floorplan of one level

source flow/common/setup.tcl
source flow/common/pins.tcl
load_netlist

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
read_constraints

source flow/$level/floorplan.tcl

# macros stay where the floorplan puts them
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
source flow/$level/pins.tcl

# taps and keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/$level/pdn.tcl

source flow/common/scan_swap.tcl

report_design_area > $out/2_floorplan_area.rpt
save_stage 2_floorplan
