set out $::env(OUT)

read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]

# abstract with every used layer blocked
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# netlist with supplies, physical cells included
write_verilog -include_pwr_gnd $out/$design.pg.v
