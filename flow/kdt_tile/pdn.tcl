# kdt_tile grid
source flow/common/pdn_partition.tcl
