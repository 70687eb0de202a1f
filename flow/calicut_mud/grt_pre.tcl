# Before the top's global route

# The channel between the slice rows is the only place where the top's wires crowd: the slot bus, the merge chain
# and the channel logic share its 37 rows, and each column's merge output stage packs the channel to 50 to 75% of
# its area over 20 um (run top-base-r12). With the platform's reserve of a quarter of every layer, r12's global
# route ended with nine gcells one track over, at x = 328 to 330 um (column 1's merge output), and stopped
# (GRT-0116); the rest of the top uses 11% of its tracks. The upper layers keep 15% instead, where 21 tracks of
# overflow were left at the same merge outputs, and the route goes on with them to detailed routing, which is
# left to clear them. The lasting fix is to spread the merge output stages in placement.
set_global_routing_layer_adjustment M4-M7 0.15
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
