# The banned cells still have their Liberty views in the installed kit, which replace_cell needs to
# check the pins, so the replacement runs in a session of its own before the update's views load.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(ECO_START)
set block [ord::get_db_block]

# banned cells
set file [open $::env(BANNED)]
set banned [split [string trim [read $file]] \n]
close $file
if {![llength $banned]} { error "eco: the banned cell list is empty" }
set file [open $::env(UPDATED_LIB)]
set updated_liberty [read $file]
close $file

# Each banned cell is replaced in place by an allowed cell with the same pins. The delay gates
# become the delay buffer of the nearest delay at ff and the same width, and the four-input cells
# their drive-2 version.
set replacements {
    sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__buf_1
    sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__buf_1
    sky130_fd_sc_hd__dlymetal6s6s_1 sky130_fd_sc_hd__buf_1
}
proc replacement {master} {
    global replacements banned updated_liberty
    if {[dict exists $replacements $master]} {
        set target [dict get $replacements $master]
    } else {
        set target [regsub {_1$} $master _2]
    }
    if {$target in $banned || ![string match "*cell (\"$target\")*" $updated_liberty]} {
        error "eco: no allowed replacement for $master"
    }
    return $target
}

set list [open $::env(ECO_REPLACED) w]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned} continue
    set target [replacement $master]
    set name [$inst getName]
    if {![replace_cell $name $target] || [[$inst getMaster] getName] ne $target} {
        error "eco: $name does not take $target"
    }
    puts $list "$name $master $target"
    incr count
}
close $list
puts "eco: $count banned instances replaced"
write_db $::env(ECO_OUT)

# synthesized netlist in the updated kit
# Sign-off compares the final netlist with the synthesized one, whose banned cells have no view in
# the update, so they get the same replacements there.
set file [open $::env(SYNTH_IN)]
set netlist [read $file]
close $file
set count 0
foreach master $banned {
    if {![regexp "\\m$master\\M" $netlist]} continue
    incr count [regsub -all "\\m$master\\M" $netlist [replacement $master] netlist]
}
set file [open $::env(SYNTH_OUT) w]
puts -nonewline $file $netlist
close $file
puts "eco: $count banned cells replaced in the synthesized netlist"
