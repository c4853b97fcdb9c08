source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source flow/route_eco.tcl
check_antennas -report_file $::env(REPORTS_DIR)/route_eco_antennas.log
if {![design_is_routed]} { error "route_eco: the design has unrouted nets" }
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb
