source flow/route_repair.tcl
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

set_dont_use $::env(DONT_USE_CELLS)
read_extracted 5_2_route_drt
repair_rounds 0

source flow/spare_status.tcl
