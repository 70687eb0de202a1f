# Calicut-MUD top level from floorplan on

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/fold_constants.tcl
# Frozen outline: two rows of four slices with 9.72 um vertical and 9.99 um horizontal channels; see the
# physical design guide.
export DIE_AREA = 0 0 722.412 369.09
export CORE_AREA = 0.216 0.54 722.196 368.55
export FOOTPRINT_TCL = $(PROJECT)/scripts/calicut_mud_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT)/flow/calicut_mud/pdn.tcl

# Placement
# The channel regions pack their merge stages next to the slices' output pins at the target density, and at 0.60
# those stretches overflowed in global routing once the tree and hold buffers joined them (run top-base-r12).
# At 0.35 the peaks in 10 um of the channel fall from 58 to 61% of the area to 34 to 40%, and the global route of
# the placement needs a quarter less wire (trial on the planned slice views). The top's own cells cover about 6%
# of the core outside the slices.
export PLACE_DENSITY = 0.35
# The channel regions hold few cells in a large die, and timing-driven placement diverged there
# (GPL-0307) with either phi setting; the regions already fix where the channel logic goes.
export GPL_TIMING_DRIVEN = 0
# Routability-driven inflation doubled the top's cells inside the channel regions and diverged (GPL-0305,
# run top-base-place-r4); the channel's capacity is checked by global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Scan: chain 16 over the core-domain flops, chain 17 over the fabric-domain flops
export SCAN_CHAINS = {scan_in[16] scan_out[16] core_clk} {scan_in[17] scan_out[17] fab_clk}

# Clock tree
# The stock tree builder's settings, without -balance_levels (obsolete in this OpenROAD). Its obstruction-aware mode
# stays on: without it (run top-base-r10) the register tree's arrivals spread less on paper (679 to 869 ps at SS
# against 644 to 1,032 ps, trials on run top-base-r9's placement), but it drove the west strip's copy gate from a
# buffer in the first vertical channel, straight across slice 0, which global routing after repair could not
# route (GRT-0232): the spread it showed was not the routed one.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}
# The spine (flow/top_clock_tree.tcl, from flow/cts_pre.tcl) adds the register groups as -clk_nets.

# Hold repair aims 15 ps past the target. Flat timing of run top-base-r14 missed hold by 15.6 ps into the slices
# and 30.8 ps out of them at FF, where the top's own repair, against the slices' timing views, had met them.
export HOLD_SLACK_MARGIN = 15

# Slew repair aims 30% under the limit (the slices keep 15%). The top's long channel nets read more slew in
# sign-off than in the global route's estimate: in run top-base-r16, merge_data[212] (an INVx1 driving 77 um)
# 267.9 ps against 344.6 ps at SS, stage_valid[20] (an INVx1 over 97 um) 266.2 against 325.5 ps, and the wire
# from scan_in[13] to its buffer 261.5 against 325.0 ps, 22 to 29% more, where the 320 ps limit less 15% let
# them pass.
export SLEW_MARGIN = 30

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/calicut_mud/grt_pre.tcl
# Detailed routing runs to its end, alone on the machine. Capped after iteration 6 beside the slice's routing
# (iteration 7 grew from 10 to 29 GB there), run top-base-r14 kept 21 violations: 18 M3 spacing faults between
# clock-tree nets, which carry the tree's double-spacing rule, and the M3 pads of the grid's via stacks, and 3
# shorts in u_merge_col1's stretch of the channel.
