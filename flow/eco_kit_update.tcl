source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_replaced.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::repair_keep_buffers 1
source flow/route_repair.tcl
set block [ord::get_db_block]

# cells replaced in the session before, and the masters before the update
set masters_before [dict create]
set macro_places [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict set macro_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}
set swaps [dict create]
set replaced {}
set file [open $::env(RESULTS_DIR)/replaced_cells.txt]
foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name master target]} { error "eco: unread line $line" }
    dict set masters_before $name $master
    lappend replaced $name
    dict incr swaps "$master $target"
}
close $file
dict for {pair count} $swaps {
    puts "eco: [lindex $pair 0] -> [lindex $pair 1]: $count"
}

# layer capacitance of the update
# The database carries the technology LEF that it was built with, so its met1 to met3 values are
# raised here as the updated LEF raises them.
set scale $::env(KIT_UPDATE_CAP_SCALE)
foreach name {met1 met2 met3} {
    set layer [[ord::get_db_tech] findLayer $name]
    $layer setCapacitance [expr {[$layer getCapacitance] * $scale}]
    $layer setEdgeCapacitance [expr {[$layer getEdgeCapacitance] * $scale}]
}

# banned cells
set file [open $::env(KIT_UPDATE_DIR)/banned_cells.txt]
set banned [split [string trim [read $file]] \n]
close $file
if {![llength $banned]} { error "eco: the banned cell list is empty" }
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]

# The legalizer put a replaced flip-flop over a locked router diode (DPL-0033), so the diodes are
# legalized with the replaced cells.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { lappend replaced [$inst getName] }
}

# The old wires short some pins of the replaced cells, which stops extraction (ODB-0390), so the
# database before the replacement is extracted. Its nets are the same. The replaced cells are
# legalized in the first repair round, whose route starts from the guides.
read_extracted 5_2_route_eco_start $::env(RESULTS_DIR)/5_2_route_start.odb
report_repair_state "after the replacement"
repair_round 1 $replaced
read_extracted 5_2_route_eco_1
repair_rounds 1
source flow/spare_status.tcl

# macros stay, banned cells are gone
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[dict get $macro_places [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        error "eco: macro [$inst getName] moved"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned} { error "eco: [$inst getName] is still [[$inst getMaster] getName]" }
}

# change count
set added 0
set resized 0
set masters_after [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set masters_after $name $master
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne $master} {
        incr resized
    }
}
set removed [llength [lmap name [dict keys $masters_before] { if {[dict exists $masters_after $name]} continue; set name }]]
set file [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $file "instances added   $added"
puts $file "instances removed $removed"
puts $file "instances resized $resized"
dict for {pair count} $swaps {
    puts $file "replaced [lindex $pair 0] by [lindex $pair 1]: $count"
}
close $file
puts "eco: $added instances added, $removed removed, $resized resized"

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} { error "eco: the design has unrouted nets" }
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
