# Clock nets that drive no register, clock gate or SRAM are routed on met3 and met4, the clock
# layers of the platform. One incremental reroute in the repair after global routing still put the
# 2.1 mm trunk of region 30 on met2 (1,184 um of guides, run r27), and its edge came to 1.01 ns at
# ss. The same net routed again alone went back to met3 and met4, so such nets are found by their
# guides and routed again.
proc clock_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match *clkp_* [$master getName]]} {
            return 1
        }
    }
    return 0
}

# guides under the clock layers that span more than one routing cell, so not pin access
proc low_clock_nets {} {
    set block [ord::get_db_block]
    set min_level [$block getMinLayerForClock]
    set cell_size [[$block getGCellGrid] getGridX]
    set cell_size [expr {[lindex $cell_size 1] - [lindex $cell_size 0]}]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [clock_leaf_net $net]} continue
        foreach guide [$net getGuides] {
            set level [[$guide getLayer] getRoutingLevel]
            set box [$guide getBox]
            if {$level > 0 && $level < $min_level && max([$box dx], [$box dy]) > $cell_size} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# The incremental router routes a marked net again only where its pins moved to other routing
# cells, so each driver is moved three cells toward the middle of the die and back, with a route
# after each move.
proc reroute_low_clock_nets {} {
    set nets [low_clock_nets]
    if {![llength $nets]} {
        puts "clock layers: every non-leaf clock net on met3 and met4"
        return {}
    }
    set block [ord::get_db_block]
    set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set step [expr {3 * [lindex [[$block getGCellGrid] getGridY] 1] - 3 * [lindex [[$block getGCellGrid] getGridY] 0]}]
    set drivers {}
    foreach net $nets {
        set pin [$net getFirstOutput]
        if {$pin eq "NULL"} { set pin [lindex [$net getITerms] 0] }
        set inst [$pin getInst]
        lassign [$inst getLocation] x y
        lappend drivers [list $inst $x $y]
    }
    foreach move {away back} {
        global_route -start_incremental
        foreach driver $drivers {
            lassign $driver inst x y
            if {$move eq "away"} {
                set y [expr {$y < $die_middle ? $y + $step : $y - $step}]
            }
            $inst setLocation $x $y
        }
        global_route -end_incremental -allow_congestion
    }
    set left [low_clock_nets]
    puts "clock layers: [llength $nets] non-leaf clock nets under met3 routed again\
        ([join [lmap net $nets { $net getName }]]), [llength $left] left"
    return $nets
}
