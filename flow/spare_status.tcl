# The resizer leaves a spare flip-flop that it has tried during repair PLACED, although it stays at
# its site (spare_0_flop0 after global route in r38). Each listed spare is made FIRM again here,
# and one that has moved stops the flow.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $::env(RESULTS_DIR)/spare_cells.txt]
set restored 0
foreach line [split [string trim [read $channel]] \n] {
    if {[string match "#*" $line]} continue
    lassign $line cluster group clock name kind x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare_status: $name is missing" }
    lassign [$inst getLocation] inst_x inst_y
    if {$inst_x != round($x * $units) || $inst_y != round($y * $units)} {
        error "spare_status: $name moved from $x $y"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
        incr restored
    }
}
close $channel
puts "spare_status: $restored spare cells made FIRM again"
