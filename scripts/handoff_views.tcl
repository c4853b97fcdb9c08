set corner $::env(CORNER)

# libraries of this corner alone
# With several corners loaded, write_timing_model gives the fast view the slow clock-to-output.
# The SRAM has a typical view only, so it stands in every corner.
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]

# cut resistance
# The platform's technology LEF gives the vias none. These are ohms a cut from the kit's nominal
# technology LEF, the values that sign-off extracts with.
foreach {name ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# extraction
# Sign-off pairs the slow corner with the kit's maximum RC and the fast one with the minimum.
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set out $::env(OUT)
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $::env(RCX_DIR)/rules.openrcx.sky130A.$rc.calibre
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# functional constraints without port drivers
# write_timing_model would count the clock port's driving cell into every arc, so
# set_driving_cell is ignored here. The top's own drivers apply to the view.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/cfar_func.sdc
set_propagated_clock [all_clocks]

# timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
