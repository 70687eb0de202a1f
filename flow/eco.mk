# Engineering change settings

# Parasitics: sign-off's extraction of the routed database, one file a corner
ECO_SIGNOFF_DIR = $(BUILD)/signoff/$(LEVEL)-$(REV)

# Clock leaves
# Sign-off holds every register clock pin to 60 ps at TT. Sinks over ECO_CLOCK_SPLIT go to the leaf's copy.
export ECO_CLOCK_CORNER = typical
export ECO_CLOCK_SLEW = 55
export ECO_CLOCK_SPLIT = 50

# Hold
# Endpoints under the floor are delayed to 10 ps past it. The change judges them on sign-off's parasitics, but
# its new wires are estimated only until they are routed, and the flow's own estimate of slice r12 had read its
# worst endpoints 10 ps better than sign-off did. The flow bars the kit's hold buffers (*xp*), so the delay
# comes from its smallest buffer.
export ECO_HOLD_FLOOR = 5
export ECO_HOLD_TARGET = 15
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_L
export ECO_HOLD_CHAIN = 3
export ECO_SETUP_FLOOR = 15

# Routing
# Nets whose wires come within ECO_RELEASE_MARGIN um of a new cell are routed again with the changed ones, and
# so are the nets in a violation that a route leaves, in up to ECO_ROUTE_ATTEMPTS routes. Every other net keeps
# its wires. A route that leaves violations after ECO_ROUTE_ITERATIONS iterations needs those nets.
export ECO_RELEASE_MARGIN = 1.0
export ECO_ROUTE_ATTEMPTS = 3
export ECO_ROUTE_ITERATIONS = 12
# Cleaning passes after the route (flow/eco_route.tcl), the last of which must find no fault
ECO_CLEAN_PASSES = 5
export ECO_CHECK_STRIPS = 8
# Threads, pinned so that a run repeats exactly; 7 leave room for a top route at 8 on the 15 cores
ECO_ROUTE_CORES = 7
