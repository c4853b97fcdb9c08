read_db $::env(EXTRACT_DATABASE)

# The platform's technology LEF gives the vias no resistance, so they get the ohms a cut of the
# kit's nominal one.
foreach {name ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# Sign-off extracts the slow corner with the kit's maximum rules and the fast one with the minimum.
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $::env(CFAR_RCX_DIR)/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
