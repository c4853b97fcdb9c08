# Sign-off holds every register and clock-gate clock pin to 150 ps of slew at the typical corner.
# The long trunks to the large gates, the template gates' own outputs and a few leaves of the tree
# builder missed that after extraction (run r10, 1,313 pins). Pins over 0.18 ns at the slow corner
# (about 0.11 ns typical) get a clkbuf_16 beside them, one for each group of such pins on a net
# that lies within 100 um.
proc pin_groups {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] == 1 || max($width, $height) <= 100 * [[ord::get_db_block] getDbUnitsPerMicron]} {
        set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
        return [list [list $pins $x $y]]
    }
    set coordinates [expr {$width >= $height ? $xs : $ys}]
    set order [lsort -integer -indices $coordinates]
    set half [expr {[llength $pins] / 2}]
    set low {}
    set high {}
    foreach index $order {
        if {[llength $low] < $half} { lappend low [lindex $pins $index] } else { lappend high [lindex $pins $index] }
    }
    return [concat [pin_groups $low] [pin_groups $high]]
}

proc insert_clock_repeaters {prefix} {
    set block [ord::get_db_block]
    set slow_pins [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || $slew <= 0.18} continue
        dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }

    # A register that the tree builder hangs on a net of an inner level, beside the next level's
    # buffers, is clocked a stage early (run r11: a tile-store port register 0.657 ns before the
    # mean). It gets a repeater of its own too, which stands for the leaf.
    foreach pin [get_pins -hierarchical */CLK] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || ![[[$db_pin getInst] getMaster] isSequential]} continue
        set inner 0
        foreach iterm [[$db_pin getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [string match *__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
                set inner 1
                break
            }
        }
        if {!$inner} continue
        set net_name [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $slow_pins $net_name] && $pin in [dict get $slow_pins $net_name]} continue
        dict lappend slow_pins $net_name $pin
    }

    set dbu [$block getDbUnitsPerMicron]
    set repeaters 0
    dict for {net_name pins} $slow_pins {
        foreach group [pin_groups $pins] {
            lassign $group group_pins x y
            set name ${prefix}_$repeaters
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets $net_name] -load_pins $group_pins \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_out
            [[sta::sta_to_db_pin [lindex $group_pins 0]] getNet] setSigType CLOCK
            incr repeaters
        }
    }
    puts "clock repeaters: [dict size $slow_pins] clock nets with slow or early pins, $repeaters repeaters"
}

# In capture mode rst_n reaches the reset synchronizer as an input of clk at the mean clock
# arrival, and its removal there missed in runs r10 and r11. The functional constraints cut that
# check, so it is timed for the hold repair alone and cut again after it.
proc repair_hold_with_reset_removal {margin} {
    unset_path_exceptions -hold -from [get_ports rst_n]
    set ::clock_tree_built 1
    uplevel #0 {source /opt/signoff/sdc.tcl}
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]
    repair_timing -hold -hold_margin $margin -verbose
    set_false_path -hold -from [get_ports rst_n]
}
