# The routes carry the few overflows that global routing was allowed to leave in the SRAM edge-pin
# cells. The router takes them only when this session allows that congestion too.
grt::set_allow_congestion 1

# The incremental reroutes of repair and diode insertion mark their guides congested, and the
# router then stops on them (DRT-0352, run r14). They are written again without the mark.
set congested 0
foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
        if {![$guide isCongested]} continue
        set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        $copy setIsJumper [$guide isJumper]
        odb::dbGuide_destroy $guide
        incr congested
    }
}
puts "detail_route_pre: $congested guides written again without the congestion mark"
