# usage: DATABASE=build/cfar/results/3_place.odb BOXES=build/cfar/boxes.txt openroad -exit scripts/layout_picture.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set channel [open $::env(BOXES) w]

set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
        continue
    } elseif {[$master getType] eq "CORE_SPACER" || [string match *__decap_* [$master getName]] || [string match *__fill_* [$master getName]]} {
        continue
    } elseif {[$inst isPlaced]} {
        set kind cell
    } else {
        continue
    }
    set box [$inst getBBox]
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $channel "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
