source flow/spare_status.tcl

global_route -start_incremental

# clock pins with a slow edge or an early clock, and the reset removal
source flow/clock_repeaters.tcl
insert_clock_repeaters clk_repeater
repair_hold_with_reset_removal $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
source flow/clock_layers.tcl
reroute_low_clock_nets
estimate_parasitics -global_routing

# antennas with 30% margin on the ratio
# Repairs at the limit left nets over it once the detailed router had changed their wires.
repair_antennas -iterations 5 -ratio_margin 30
reroute_low_clock_nets
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
