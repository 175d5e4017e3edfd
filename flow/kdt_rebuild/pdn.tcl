# kdt_rebuild grid
source flow/common/pdn_partition.tcl
