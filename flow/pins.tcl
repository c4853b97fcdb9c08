# Pins by edge: map stream west, detections east, everything else south.
# Both streams are centred on the central band, and clk sits at the south centre below the corridor.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        if {![llength $matched]} { error "pins: no port matches $pattern" }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Places names in order along one edge, from the given track index, every pitch tracks.
proc place_along {names edge first_track pitch} {
    set block [ord::get_db_block]
    set die_right [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
    set layer [expr {$edge eq "south" ? "met2" : "met3"}]
    set track_pitch [expr {$edge eq "south" ? 0.46 : 0.68}]
    set track_offset [expr {$track_pitch / 2.0}]
    set track $first_track
    foreach name $names {
        set position [expr {$track_offset + $track * $track_pitch}]
        switch $edge {
            south { place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.28 2.0} -force_to_die_boundary }
            west  { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {2.0 0.3} -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer $layer -location [list $die_right $position] -pin_size {2.0 0.3} -force_to_die_boundary }
        }
        incr track $pitch
    }
}

proc centred_track {centre count pitch track_pitch} {
    return [expr {int(round(($centre - $track_pitch / 2.0) / $track_pitch)) - ($count - 1) * $pitch / 2}]
}

# map stream, west
set map [ports s_axis_map_tdata* s_axis_map_tvalid s_axis_map_tlast s_axis_map_tuser s_axis_map_tready]
place_along $map west [centred_track $middle_y [llength $map] 8 0.68] 8

# detection stream, east
set detection [ports m_axis_det_tdata* m_axis_det_tvalid m_axis_det_tlast m_axis_det_tready]
place_along $detection east [centred_track $middle_y [llength $detection] 6 0.68] 6

# south: scan and AHB-Lite inputs west of the centre, clocks and resets at it, outputs east of it
set south_west [ports scan_in* scan_en test_mode hsel hwrite htrans* hsize* haddr* hwdata* hready hresetn hclk]
set south_east [ports rst_n hreadyout hresp hrdata* irq scan_out*]
set centre_track [centred_track $middle_x 1 6 0.46]
place_along [concat $south_west clk $south_east] south [expr {$centre_track - 6 * [llength $south_west]}] 6

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] has no pin" }
}
