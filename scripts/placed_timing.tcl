# usage: MODE=func DATABASE=build/cfar/results/3_place.odb openroad -exit scripts/placed_timing.tcl
set mode $::env(MODE)
set libs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    build/cfar/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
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
