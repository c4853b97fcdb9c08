
set macro sky130_sram_1kbyte_1rw1r_32x256_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
file mkdir $out

source [file join [file dirname [info script]] text_files.tcl]

# liberty without the address and mask slew limit
# The 0.04 ns limit is met by no cell and stops repair_design at the slow corner.
# The SDC sets the limit that these pins are held to instead.
set liberty [slurp $kit/lib/${macro}_TT_1p8V_25C.lib]
set count [regsub -all {\n[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;} $liberty {} liberty]
if {$count == 0} {
    error "no 0.04 ns max_transition found in the SRAM liberty"
}
spit $out/${macro}_TT_1p8V_25C.lib $liberty
puts "liberty: removed $count pin slew limits"

# lef with antenna gate area on every input
# The kit LEF has no antenna values, so check_antennas cannot see nets into the macro.
set lef [slurp $kit/lef/$macro.lef]
set count [regsub -all {(\n[ \t]*DIRECTION INPUT ;)} $lef "\\1\n      ANTENNAGATEAREA 0.06 ;" lef]
if {$count == 0} {
    error "no input pins found in the SRAM LEF"
}
spit $out/$macro.lef $lef
puts "lef: antenna gate area on $count inputs"

# layer map with the metal fill layers
# The platform's map has no entry for fill, so the GDS got fill on each metal's drawing layer
# number with datatype 28. sky130 keeps metal fill on the mask layer numbers.
set layout_tech [slurp $::env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt]
set fill_map "'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';"
set count [regsub {layer_map\('areaid} $layout_tech "layer_map($fill_map'areaid" layout_tech]
if {$count != 1} {
    error "no layer map found in the platform's KLayout technology"
}
spit $out/sky130hd.lyt $layout_tech
puts "lyt: fill layers mapped"
