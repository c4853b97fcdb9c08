source flow/route_repair.tcl
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# Rounds go on while extraction shows a miss, three at most.
set_dont_use $::env(DONT_USE_CELLS)
read_extracted 5_2_route_drt
set round 0
while {[report_repair_state "before round [expr {$round + 1}]"] > 0 && $round < 3} {
    incr round
    repair_round $round
    read_extracted 5_2_route_eco_$round
}
