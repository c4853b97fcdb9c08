# usage: MODE=func DATABASE=build/cfar/results/3_place.odb openroad -exit scripts/placed_timing.tcl
set mode $::env(MODE)
set libs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/cfar/kit"}]/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
read_sdc constraints/cfar_$mode.sdc
estimate_parasitics -placement

puts "mode $mode, corner ss_100C_1v60, placement parasitics, ideal clocks"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3

# worst setup slack and failing endpoints of each unit
set worst [dict create]
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 2.0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $endpoint /] 0]
    if {$unit eq $endpoint} { set unit top }
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} { dict set worst $unit $slack }
    if {$slack < 0} { dict incr failing $unit }
}
puts "worst setup slack by unit, endpoints under 2 ns of slack"
foreach unit [lsort [dict keys $worst]] {
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts [format "%-22s %8.3f ns %6d failing" $unit [dict get $worst $unit] $count]
}
