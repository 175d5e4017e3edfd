# Filler cells in every row

source flow/common/corners.tcl
load_stage 8_detail_route

# Plain fillers only: decap cells placed after routing can break the
# spacing to wires that already pass over them.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 9_fill
