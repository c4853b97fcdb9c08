# Technology mapping by module. In this ORFS, ABC_AREA = 1 selects abc_area.script, a `map` for
# delay, and ABC_AREA = 0 selects abc_speed.script, the &if and &nf mapping with far fewer cells.
# Modules named in CFAR_DELAY_MAPPED_MODULES get the first and every other module the second.
# Synthesis is hierarchical, so ABC maps each module on its own either way.
proc abc {args} {
    set script_at [lsearch -exact $args -script]
    set options [lreplace $args $script_at [expr {$script_at + 1}]]
    set delay_modules {}
    foreach module $::env(CFAR_DELAY_MAPPED_MODULES) {
        lappend delay_modules "${module}\$*"
    }

    if {[llength $delay_modules] > 0} {
        yosys abc -script $::env(SCRIPTS_DIR)/abc_area.script {*}$options {*}$delay_modules
        set area_modules [list * {*}$delay_modules]
        for {set index 1} {$index < [llength $delay_modules]} {incr index} {
            lappend area_modules %u
        }
        lappend area_modules %d
    } else {
        set area_modules *
    }
    yosys abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$options {*}$area_modules
}

source $::env(SCRIPTS_DIR)/synth.tcl
