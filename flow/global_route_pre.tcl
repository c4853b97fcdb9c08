source flow/prepare_legalize.tcl

# Most of met1 is kept from global routing, since it carries the cell pins and the rails, and
# met2 to met4 get their full capacity. With 0.35 on met2 and 0.1 on met3 and met4, ten routing
# cells at the SRAM edge pins kept an overflow (run r08). With 0.3 on met1, global routing put
# 1.39 m of wire on met1 and detailed routing still had 39,000 violations after three
# iterations, 26,000 of them met1 shorts (run r08). Set here and not for the placer, which would
# inflate cells.
set_global_routing_layer_adjustment met1 0.7
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# Repair after global routing keeps half the slew and capacitance limits in hand. Extraction and
# the diodes that detailed routing adds gave up to 1.55 ns of slew against the SDC's 1.0 ns and
# 125 fF on SRAM outputs against 27.6 fF, after a repair with no margin (run r10).
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN) 50

# The stock script's incremental reroutes, after repair and power recovery, pass no
# -allow_congestion and would stop on the SRAM edge-pin cells that the first route allowed.
if {[info commands ::global_route_stock] eq ""} {
    rename ::global_route ::global_route_stock
    proc ::global_route {args} {
        if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::global_route_stock {*}$args
    }
}
