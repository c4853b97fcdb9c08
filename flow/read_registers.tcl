# SRAM read data is valid only after the falling edge, so the wire from a dout pin to its register
# has half a cycle. Global placement pulls each read register towards its loads, and on the 1.0
# layout the report SRAM's registers stood 400 um from their pins, which global routing took round
# the SRAM rows. Each register is moved to face its pin, just past the halo, and detailed
# placement legalizes it there. The full-cycle path behind the register takes the distance.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(([lindex $::env(CFAR_MACRO_HALO) 1] + 2.0) * $dbu)}]

set moved 0
set total_before 0.0
set total_after 0.0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]

    foreach iterm [$macro getITerms] {
        if {![regexp {^dout[01]} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} continue

        set register ""
        foreach load [$net getITerms] {
            if {[$load getInst] eq $macro} continue
            if {[[$load getMTerm] getName] eq "D"} { set register [$load getInst] }
        }
        if {$register eq ""} continue

        set width [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]
        set x [expr {$pin_x - $width / 2}]
        if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMax] + $clearance}]
        } else {
            set y [expr {[$box yMin] - $clearance - $height}]
        }

        lassign [$register getLocation] old_x old_y
        set before [expr {(abs($old_x + $width / 2 - $pin_x) + abs($old_y + $height / 2 - $pin_y)) / double($dbu)}]
        set after [expr {(abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)) / double($dbu)}]
        set total_before [expr {$total_before + $before}]
        set total_after [expr {$total_after + $after}]
        if {[info exists ::env(CFAR_READ_REGISTERS_REPORT)]} {
            puts [format "read register %s %s: %.1f um from the pin" [$register getName] [[$iterm getMTerm] getName] $before]
            continue
        }
        $register setLocation $x $y
        $register setPlacementStatus PLACED
        incr moved
    }
}
puts [format "read registers: %d moved, pin distance %.0f um before, %.0f um after" $moved $total_before $total_after]
