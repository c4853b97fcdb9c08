# supply connections, SRAM pins included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: met1 rails, met4 vertical and met5 horizontal straps
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAMs: the met5 straps cross each macro's met4 supply bars
# Only R0 and MX are allowed, because turned macros would run their bars parallel to the straps.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} \
    -cells sky130_sram_1kbyte_1rw1r_32x256_8 -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
