# Engineering change settings

# Parasitics: sign-off's extraction of the routed database, one file a corner
ECO_SIGNOFF_DIR = $(BUILD)/signoff/$(LEVEL)-$(REV)

# Clock leaves
# Sign-off holds every register clock pin to 60 ps at TT. Sinks over ECO_CLOCK_SPLIT go to the leaf's copy.
export ECO_CLOCK_CORNER = typical
export ECO_CLOCK_SLEW = 55
export ECO_CLOCK_SPLIT = 50

# Clock spread at the top's registers (flow/eco_spread.tcl): into a window of ECO_SPREAD_TARGET ps at SS,
# against check_clock_boundary's 60 ps, with ECO_SPREAD_MARGIN ps kept from the window's end. A late leaf with at
# most ECO_SPREAD_MOVE pins whose buffer stands more than ECO_SPREAD_RELOCATE um from the buffer that feeds it has
# its buffer moved next to that one. Stages are first counted at ECO_SPREAD_STAGE ps a stage, and then placement's
# estimate of the edits decides more stages, in up to ECO_SPREAD_ROUNDS rounds. A stage goes after the cell that
# it delays and takes all of its loads, so that the net the cell hangs on keeps its pins and its route: with
# stages ahead of the cells, the rerouted net above release-2's final leaf clknet_leaf_25 brought that leaf 14.0
# to 17.4 ps earlier, which the estimate did not see. The stage is a BUFx12, as strong as the leaf buffers whose
# loads it takes.
export ECO_SPREAD_TARGET = $(if $(filter calicut_mud,$(LEVEL)),45)
export ECO_SPREAD_CORNER = slow
export ECO_SPREAD_CELL = BUFx12_ASAP7_75t_L
export ECO_SPREAD_STAGE = 18
export ECO_SPREAD_MARGIN = 3
export ECO_SPREAD_MOVE = 4
export ECO_SPREAD_RELOCATE = 20
export ECO_SPREAD_ROUNDS = 3
# A subtree is delayed only where the paths that its registers launch keep this much setup after the delay
export ECO_SPREAD_SETUP_FLOOR = 8

# Hold
# Endpoints under the floor are delayed to 10 ps past it. The change judges them on sign-off's parasitics, but
# its new wires are estimated only until they are routed, and the flow's own estimate of slice r12 had read its
# worst endpoints 10 ps better than sign-off did. The flow bars the kit's hold buffers (*xp*), so the delay
# comes from its smallest buffer.
export ECO_HOLD_FLOOR = 5
# A path from an input port keeps this much more: flat timing refers the port budgets to the mean clock arrival
# over every register, the slices' included, and the top's sign-off over the top's registers alone, which read
# 2.6 ps apart at FF on release-4's base top
export ECO_PORT_HOLD_MARGIN = 5
export ECO_HOLD_TARGET = 15
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_L
export ECO_HOLD_CHAIN = 3
export ECO_SETUP_FLOOR = 15

# Routing
# ECO_ROUTE_MODE=full routes every signal net again from the guides that the change's incremental global route
# left, as the flow's own route stage does (DETAILED_ROUTE_END_ITERATION, antenna repair). ECO_ROUTE_MODE=route
# routes only the changed nets and the nets whose wires come within ECO_RELEASE_MARGIN um of a new cell, with the
# nets in a violation that a route leaves, in up to ECO_ROUTE_ATTEMPTS routes; every other net keeps its wires,
# and a route that leaves violations after ECO_ROUTE_ITERATIONS iterations needs those nets. Its cleaning passes
# follow (flow/eco_route.tcl), the last of which must find no fault. On slice r12 that mode left corner-spacing
# faults against the held wires and its cleaning did not converge (runs/slice-base-eco.rst). On the final top the
# router's checker found 7 faults on the changed nets and 224 in the held wires, and the first cleaning pass grew
# to 173 violations at 30% of its first iteration (runs/top-final-route.rst). Both levels therefore route in full.
export ECO_ROUTE_MODE = full
export ECO_RELEASE_MARGIN = 1.0
export ECO_ROUTE_ATTEMPTS = 3
export ECO_ROUTE_ITERATIONS = 12
ECO_CLEAN_PASSES = 5
export ECO_CHECK_STRIPS = 8
# Threads, pinned so that a run repeats exactly. The full route runs alone on the 15 cores, with 3 left for
# lighter work; its memory is the flow's route's (27 GB on slice r12 at 8 threads).
ECO_ROUTE_CORES = 12
