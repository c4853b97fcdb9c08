source flow/clock_repeaters.tcl
source flow/clock_layers.tcl
source flow/prepare_legalize.tcl

# Estimates left slew, capacitance and clock-pin misses that only extraction showed (run r11).
# This stage repairs them on the routed layout and routes the changed nets again.

# extracted parasitics
# Extraction runs in a session of its own, since it rewrites the wires as single paths, and the
# router then refused some of them as diagonal (DRT-1010 on nets that the repair had not touched).
# With a source, that database is extracted in place of the one in memory.
proc read_extracted {stage {source ""}} {
    set database $::env(RESULTS_DIR)/$stage.odb
    if {$source ne ""} {
        set database $source
    } elseif {$stage ne "5_2_route_drt"} {
        orfs_write_db $database
    }
    set ::env(EXTRACT_DATABASE) $database
    set ::env(EXTRACT_PREFIX) $::env(RESULTS_DIR)/$stage
    exec [info nameofexecutable] -no_init -no_splash -exit -threads 1 flow/route_extract.tcl >@ stdout 2>@ stderr

    # Nets that the repair builds or changes lose their extracted parasitics. They get placement
    # estimates, since without a source the repair took them as bare pins and left 4 ns edges
    # behind its new long-wire buffers.
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(EXTRACT_PREFIX)_$corner.spef
    }
}

proc report_repair_state {stage} {
    puts "route_eco: $stage"
    report_check_types -max_slew -max_capacitance
    set slow_clock_pins 0
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max_rise]
        if {$slew ne "" && $slew > 0.18} { incr slow_clock_pins }
    }
    report_worst_slack -max
    report_worst_slack -min
    set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $slow_clock_pins \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [check_antennas] \
        [llength [concat {*}[dict values [early_port_registers]]]]]
    puts "route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: $counts"
    return $counts
}

# cells and net terminals before the repair
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $state
}

proc net_terminals {} {
    set terminals [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set terminals [$net getName] [lsort $names]
    }
    return $terminals
}

# SRAM inputs with an antenna violation
# Diodes beside an SRAM input did not bring its long met4 wire within the side-area ratio (run r15,
# addr0 at 13,949 against 11,650 after five rounds of diodes), so the pin gets a buffer beside
# it, which leaves the pin a short wire.
proc buffer_macro_antenna_pins {round} {
    set block [ord::get_db_block]
    set report $::env(REPORTS_DIR)/5_route_eco_antennas_$round.log
    check_antennas -report_file $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set buffers 0
    foreach line $lines {
        if {![regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin_name master_name]} continue
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL" || ![$master isBlock]} continue
        set name [string map {\\ {}} $pin_name]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { error "route_eco: no single pin $name for the antenna buffer" }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        set buffer antenna_buffer_${round}_$buffers
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $buffer -net_name ${buffer}_out
        incr buffers
    }
    puts "route_eco: round $round, $buffers antenna buffers at SRAM pins"
}

# SRAM outputs over their capacitance limit
# repair_design left the read outputs of three SRAMs at up to 130 fF against 27.56 (runs r14 and
# r15), so such a pin gets a buffer beside it that takes every load of its net.
proc buffer_macro_capacitance_pins {round} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    utl::redirectStringBegin
    report_check_types -max_capacitance -violators
    set report [utl::redirectStringEnd]
    set buffers 0
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1 || ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set net [get_nets -of_objects $pin]
        set loads {}
        foreach other [get_pins -of_objects $net] {
            if {[get_property $other direction] eq "input"} { lappend loads $other }
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set buffer output_buffer_${round}_$buffers
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -load_pins $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $buffer -net_name ${buffer}_out
        incr buffers
    }
    puts "route_eco: round $round, $buffers buffers at SRAM outputs"
}

# Long routed nets over their slew limit
# Global routing took three nets between an SRAM's long-wire buffers below and above it 1.9 to
# 2.9 mm round the macro rows, for a pin span of 430 um. The repair buffers along a Steiner tree,
# which crosses the SRAM, and left them at up to 1.97 ns against the 1.0 ns limit (run r27). Such
# a signal net gets buffers on its routed path, with at most 1,000 um of wire between them: each
# takes the loads beyond it.

# the routed wire of a net as a graph of points: point -> {neighbour length ...}
proc wire_graph {wire} {
    set graph [dict create]
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            set point $x,$y
            if {![dict exists $graph $point]} { dict set graph $point {} }
            if {$previous ne "" && $previous ne $point} {
                lassign [split $previous ,] x0 y0
                set length [expr {abs($x - $x0) + abs($y - $y0)}]
                dict lappend graph $point $previous $length
                dict lappend graph $previous $point $length
                lappend segments [list $x0 $y0 $x $y]
            }
            set previous $point
        }
    }
    # Points within 2 um of each other are taken as joined, since a wire may end on a pin shape
    # that another reaches from elsewhere.
    set points [dict keys $graph]
    set reach [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    for {set i 0} {$i < [llength $points]} {incr i} {
        lassign [split [lindex $points $i] ,] x y
        for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
            lassign [split [lindex $points $j] ,] x1 y1
            set length [expr {abs($x1 - $x) + abs($y1 - $y)}]
            if {$length <= $reach} {
                dict lappend graph [lindex $points $i] [lindex $points $j] $length
                dict lappend graph [lindex $points $j] [lindex $points $i] $length
            }
        }
    }
    # A path may start inside another one's segment, so such a point joins both of its ends.
    foreach point [dict keys $graph] {
        lassign [split $point ,] x y
        foreach segment $segments {
            lassign $segment x0 y0 x1 y1
            if {($x0 == $x && $x1 == $x && $y > min($y0, $y1) && $y < max($y0, $y1))
                || ($y0 == $y && $y1 == $y && $x > min($x0, $x1) && $x < max($x0, $x1))} {
                foreach end [list $x0,$y0 $x1,$y1] {
                    lassign [split $end ,] ex ey
                    set length [expr {abs($ex - $x) + abs($ey - $y)}]
                    dict lappend graph $point $end $length
                    dict lappend graph $end $point $length
                }
            }
        }
    }
    return $graph
}

proc nearest_point {graph x y} {
    set best {}
    set best_distance {}
    foreach point [dict keys $graph] {
        lassign [split $point ,] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# wire distance of every point from the source, and the point before it on the shortest path
proc wire_distances {graph source} {
    set distance [dict create $source 0]
    set before [dict create]
    set open [list $source]
    while {[llength $open]} {
        set current [lindex $open 0]
        foreach point $open {
            if {[dict get $distance $point] < [dict get $distance $current]} { set current $point }
        }
        set open [lsearch -all -inline -not -exact $open $current]
        foreach {next length} [dict get $graph $current] {
            set through [expr {[dict get $distance $current] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                dict set distance $next $through
                dict set before $next $current
                lappend open $next
            }
        }
    }
    return [list $distance $before]
}

proc buffer_long_routed_nets {round} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spacing [expr {1000 * $dbu}]
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set report [utl::redirectStringEnd]
    set nets [dict create]
    set sta_nets [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
        set sta_pin [get_pins -quiet $name]
        if {[llength $sta_pin] != 1} continue
        set pin [sta::sta_to_db_pin $sta_pin]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net_name [[$pin getNet] getName]
        if {![dict exists $nets $net_name]} {
            dict set sta_nets $net_name [get_nets -of_objects $sta_pin]
        }
        dict lappend nets $net_name $pin
    }
    set buffers 0
    dict for {name slow_pins} $nets {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$net getWire] eq "NULL"} continue
        if {[$net isDoNotTouch]} {
            puts "route_eco: round $round, net $name is dont_touch and keeps its slew miss"
            continue
        }
        # Two clkbuf_16 on the 2.1 mm trunk of a clk region made the region 0.48 ns later than one
        # slow edge did (trial r27b), so clock nets keep their miss.
        if {[$net getSigType] eq "CLOCK"} {
            puts "route_eco: round $round, clock net $name keeps its slew miss"
            continue
        }
        set sta_net [dict get $sta_nets $name]
        set sta_pins [dict create]
        foreach sta_pin [get_pins -of_objects $sta_net] { dict set sta_pins [sta::sta_to_db_pin $sta_pin] $sta_pin }
        set graph [wire_graph [$net getWire]]
        lassign [$driver getAvgXY] found x y
        lassign [wire_distances $graph [nearest_point $graph $x $y]] distance before
        # loads by their wire distance from the driver
        set loads {}
        set farthest {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            lassign [$iterm getAvgXY] found x y
            set point [nearest_point $graph $x $y]
            if {![dict exists $distance $point]} continue
            lappend loads [list $iterm [dict get $distance $point]]
            if {$iterm in $slow_pins && ($farthest eq "" || [dict get $distance $point] > [dict get $distance $farthest])} {
                set farthest $point
            }
        }
        if {$farthest eq ""} continue
        set length [dict get $distance $farthest]
        set count [expr {int(ceil(double($length) / $spacing)) - 1}]
        if {$count < 1} continue
        # the path from the farthest slow load back to the driver
        set path [list $farthest]
        while {[dict exists $before [lindex $path end]]} { lappend path [dict get $before [lindex $path end]] }
        set cell sky130_fd_sc_hd__buf_6
        set downstream {}
        set previous_at $length
        for {set index $count} {$index >= 1} {incr index -1} {
            set at [expr {double($length) * $index / ($count + 1)}]
            set place {}
            foreach point $path {
                if {[dict get $distance $point] <= $at} { set place $point; break }
            }
            lassign [split $place ,] px py
            set load_pins $downstream
            foreach load $loads {
                lassign $load iterm load_distance
                if {$load_distance > $at && ($index == $count || $load_distance <= $previous_at)} {
                    lappend load_pins [dict get $sta_pins $iterm]
                }
            }
            set buffer long_net_buffer_${round}_$buffers
            insert_buffer -buffer_cell $cell -net $sta_net -load_pins $load_pins \
                -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
                -buffer_name $buffer -net_name ${buffer}_out
            # insert_buffer may add a number to the name
            set out [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]
            # the new buffer's input, on the driver's net, takes the next buffer's place as a load
            set input [[[$out getFirstOutput] getInst] findITerm A]
            set downstream {}
            foreach sta_pin [get_pins -of_objects $sta_net] {
                if {[sta::sta_to_db_pin $sta_pin] eq $input} { set downstream [list $sta_pin] }
            }
            if {![llength $downstream]} { error "route_eco: no input pin of the buffer on $name" }
            set previous_at $at
            incr buffers
        }
        puts "route_eco: round $round, net $name, [expr {$length / $dbu}] um of wire to its farthest slow load, $count buffers"
    }
    puts "route_eco: round $round, $buffers buffers on long routed nets"
}

# A full route starts from the guides alone: every signal wire is removed, as before the first
# detailed route of the flow.
proc remove_signal_wires {} {
    set removed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "route_eco: wires of $removed nets removed, the route starts from the guides"
}

proc remove_wires {nets} {
    set removed 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    return $removed
}

# signal nets with a wire on li1 or met1 over one of the cells
proc nets_over_cells {names} {
    if {![llength $names]} { return {} }
    set block [ord::get_db_block]
    set bin [expr {20 * [$block getDbUnitsPerMicron]}]
    set boxes [dict create]
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                dict lappend boxes $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        $iterator begin [$net getWire]
        set over 0
        while {!$over && [$iterator getNextPath $path]} {
            while {!$over && [$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni {li1 met1}} continue
                set left [$shape xMin]
                set bottom [$shape yMin]
                set right [$shape xMax]
                set top [$shape yMax]
                for {set x [expr {$left / $bin}]} {!$over && $x <= $right / $bin} {incr x} {
                    for {set y [expr {$bottom / $bin}]} {!$over && $y <= $top / $bin} {incr y} {
                        if {![dict exists $boxes $x,$y]} continue
                        foreach box [dict get $boxes $x,$y] {
                            lassign $box x0 y0 x1 y1
                            if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
                                set over 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$over} { lappend nets $net }
    }
    return $nets
}

# cells that are new, or moved or resized since the state before
proc changed_cells {before} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        lappend names $name
    }
    return $names
}

# A route with full set starts from the guides alone. Otherwise the wires of the given nets, of the
# nets on the given cells and of the nets that cross those cells are removed, and the route stops
# after 20 passes; a full route follows if it leaves a violation. After a full route, nets in
# violations lose their wires and are routed again.
# The router's first three passes route only nets without a wire and never move a standing one, so
# a wire left over a new cell shorted the cell's new net until the fourth pass (run r21).
# The database does not keep the router's mark on the wire ends that it narrows to the default
# spacing at the pins of a net with a non-default rule. A route that reads such a wire back holds
# those ends to the double spacing of the clock trunks' rule, and found 13 misses on run r17 with
# no change at all. Those nets lose their wires before every route, so that the router narrows
# their ends again.
# A pin without an access point stopped the router some ten minutes in (DRT-1231, run r14), on a
# net that the repair had not touched; that net's wires are removed, and the route runs again.
# Violations that four routes leave stay in the routing report and go to sign-off's DRC.
# A change of metal only sets route_keep_wires, so that a violation takes only the wires of its
# own nets, and no route starts again from the guides.
set ::route_keep_wires 0

proc route_nets {full {cells {}} {nets {}}} {
    set block [ord::get_db_block]
    set report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
    if {$full} {
        remove_signal_wires
    } else {
        foreach name $cells {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
            }
        }
        set over [nets_over_cells $cells]
        set rule_nets {}
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL"} { lappend rule_nets $net }
        }
        set removed [remove_wires [lsort -unique [concat $nets $over $rule_nets]]]
        puts "route_eco: [llength $cells] cells changed, wires of $removed nets removed\
            ([llength [lsort -unique $nets]] changed or on those cells, [llength $over] over them, [llength $rule_nets] with a non-default rule)"
    }
    for {set attempt 1} {1} {incr attempt} {
        source flow/detail_route_pre.tcl
        file delete -force $report
        set route_args [list -output_drc $report -verbose 1]
        if {!$full || $attempt > 1} { lappend route_args -droute_end_iter 20 }
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set output [utl::teeStringEnd]
        set nets {}
        if {$failed} {
            foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
                set separator [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
                lappend nets [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
            }
            if {![llength $nets]} { error $message }
        } elseif {[file exists $report]} {
            set file [open $report]
            set text [read $file]
            close $file
            foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
            }
        }
        if {![llength $nets]} return
        if {$attempt == 4} {
            puts "route_eco: violations of [llength [lsort -unique $nets]] nets left after four routes, see $report"
            return
        }
        if {!$full && !$failed && !$::route_keep_wires} {
            remove_signal_wires
            set full 1
            set attempt 0
            continue
        }
        set nets [lsort -unique $nets]
        remove_wires $nets
        puts "route_eco: route $attempt, wires of [llength $nets] nets removed for the next route"
    }
}

# The kit-update ECO sets this, so that its repair keeps every cell of the start and sizes a
# cell only within its footprint.
if {![info exists ::repair_keep_buffers]} { set ::repair_keep_buffers 0 }

# Cells named in replaced were changed before the round and are legalized with the new ones.
proc repair_round {round {replaced {}}} {
    set block [ord::get_db_block]
    set cells_before [cell_state]
    foreach name $replaced { dict unset cells_before $name }
    set terminals_before [net_terminals]

    # repair
    global_route -start_incremental
    buffer_macro_antenna_pins $round
    buffer_macro_capacitance_pins $round
    buffer_long_routed_nets $round
    insert_clock_repeaters clk_eco_repeater_$round
    delay_early_port_registers port_clock_delay_$round
    # The kit-update ECO keeps every cell of the layout that it starts from and sizes a cell only
    # within its footprint: its setup repair removed two long-wire buffers of the flow's layout in
    # runs r27 and r28, and in r29, with removal off, swapped two buf_1 for clkbuf_2.
    set eco_options [expr {$::repair_keep_buffers ? {-match_cell_footprint} : {}}]
    repair_design -slew_margin 20 -cap_margin 20 {*}$eco_options -verbose
    repair_hold_with_reset_removal 0.1
    if {$::repair_keep_buffers} {
        repair_timing -setup -setup_margin $::env(CFAR_SETUP_MARGIN) -skip_buffer_removal {*}$eco_options -verbose
    } else {
        repair_timing -setup -setup_margin $::env(CFAR_SETUP_MARGIN) -verbose
    }

    # Cells that the repair left alone are locked, so that only new and resized cells move.
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        if {[dict get $cells_before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
    set_placement_padding -global -left $::env(CFAR_DETAIL_PLACEMENT_PADDING) -right $::env(CFAR_DETAIL_PLACEMENT_PADDING)
    detailed_placement

    # Diodes from the router's antenna rounds stand without the padding, so the check goes without it.
    # One such diode abutted a spare tie cell (r38), so the tie cells' own padding is left out of the
    # check too. The sign-off DRC deck still judges npc.2 beside every conb_1.
    set_placement_padding -global -left 0 -right 0
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    foreach inst $unchanged { $inst setPlacementStatus PLACED }
    global_connect

    # nets whose terminals changed, and new, moved or resized cells
    set changed_nets [dict create]
    dict for {name terminals} [net_terminals] {
        if {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne $terminals} {
            dict set changed_nets $name 1
        }
    }
    set nets [lmap name [dict keys $changed_nets] { $block findNet $name }]
    set cells [changed_cells $cells_before]
    puts "route_eco: round $round, [llength $nets] nets with changed terminals, [llength $cells] cells changed"
    global_route -end_incremental -allow_congestion
    lappend nets {*}[reroute_low_clock_nets]

    # detailed routing and antennas
    # The kit-update ECO replaces thousands of cells in place before its first round, so that
    # round routes every net from the guides.
    route_nets [expr {$round == 1 && [llength $replaced] > 0}] $cells $nets
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < 3} {
        set before [cell_state]
        repair_antennas
        route_nets 0 [changed_cells $before]
        incr antenna_rounds
    }
}

# Rounds go on while extraction shows a miss, three at most. A round that leaves the same counts
# ends them: 17 clock-gate pins of the template stayed at 0.198 ns through two rounds (run r18).
proc repair_rounds {round} {
    set counts [report_repair_state "before round [expr {$round + 1}]"]
    while {[tcl::mathop::+ {*}$counts] > 0 && $round < 3} {
        incr round
        repair_round $round
        read_extracted 5_2_route_eco_$round
        set previous $counts
        set counts [report_repair_state "before round [expr {$round + 1}]"]
        if {$counts eq $previous} {
            puts "route_eco: round $round left the same misses, so the repair stops"
            break
        }
    }
}
