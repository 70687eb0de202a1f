# Before the top's global route

# The channel between the slice rows is the only place where the top's wires crowd: the slot bus, the merge chain
# and the channel logic share its 37 rows, and each column's merge output stage packs the channel to 50 to 75% of
# its area over 20 um (run top-base-r12). With the platform's reserve of a quarter of every layer, r12's global
# route ended with nine gcells one track over, at x = 328 to 330 um (column 1's merge output), and stopped
# (GRT-0116); the rest of the top uses 11% of its tracks. The upper layers keep 15% instead, where 21 tracks of
# overflow were left at the same merge outputs, and the route goes on with them to detailed routing, which is
# left to clear them. The placement now spreads the merge output stages (PLACE_DENSITY).
set_global_routing_layer_adjustment M4-M7 0.15
# Every global_route call of the stage, the incremental ones after repair too, goes on with the overflow
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    global_route_stock {*}$args -allow_congestion
  }
}

# Run top-base-r12 spent 57 minutes in this stage: repair after the route stalled on hold at -226.5 ps (deskew
# vector registers, with the global route's view of the tree's detours), and after antenna repair the routes were
# gone (EST-0005), so the stage wrote nothing. Run top-base-r13 then skipped the repair here, and its sign-off found
# 86 pins over the slew limit at SS, up to 600 ps on the scan feedthroughs from the south edge to the slices, whose
# 190 um wires the placement's estimate had passed, and setup -66.5 ps on the same wires. The stage now repairs
# slew, capacitance and setup on the global route's wires.
# Hold is repaired here too since run top-base-r16, whose designed tree leaves no detour: the tree's repair had
# met hold, its global route read the reset synchronizer's last hop (u_reset/core_stage_n, launched from column
# 1's register group and captured on column 0's) at +1.6 ps at FF, and sign-off read it at -9.7 ps. With the
# 15 ps margin of the tree's repair, 77 endpoints of r16's global route are targets (9 under 10 ps).
# Antenna repair stays out: the kit has no antenna rules that sign-off checks, and the slice routed with none
# found by the flow's check.
set ::env(SKIP_INCREMENTAL_REPAIR) 0
set ::env(SKIP_ANTENNA_REPAIR) 1
proc repair_timing_helper {args} {
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  log_cmd repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -verbose
}
