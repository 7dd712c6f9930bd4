# ===========================================================================
# route_reserve.tcl  Global-route reserves of the 3.0 top
# ===========================================================================

# Release 1.0 held back 30% of met1 and met2 for pin access and vias. At
# 12.0 ns the repair adds buffers, and global routing overflowed by one
# to thirteen tracks in single gcells that moved from run to run, from
# the collector to the pin channel, the tier gap and the SRAM gaps (runs
# F3 to F10), with 0.0% of the die above capacity. The 3.0 top holds back
# 25% on met1 and met2, and the detailed router's violation count judges
# whether the vias still fit.
set base_3_route_adjustments {met1 0.25 met2 0.25}

rename set_global_routing_layer_adjustment base_3_set_global_routing_layer_adjustment
proc set_global_routing_layer_adjustment {layer adjustment} {
    if {[dict exists $::base_3_route_adjustments $layer]} {
        set adjustment [dict get $::base_3_route_adjustments $layer]
    }
    puts "global route adjustment $layer $adjustment"
    base_3_set_global_routing_layer_adjustment $layer $adjustment
}
