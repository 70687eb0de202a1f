# Detector slice from floorplan on

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/fold_constants.tcl
# Frozen outline: 3012 sites by 645 rows, the core 4 sites and one row inside it; see the physical design guide.
export DIE_AREA = 0 0 162.648 174.15
export CORE_AREA = 0.216 0.27 162.432 173.88
export SLICE_PIN_PLAN = $(RESULTS_DIR)/slice_pins.txt
export FOOTPRINT_TCL = $(PROJECT)/scripts/mud_slice_floorplan.tcl
# SRAMs of a column stand apart by this much, in um, plus what puts the upper one's pins on track
export SRAM_GAP = 0.5
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT)/flow/mud_slice/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55

# Scan: two chains, split by height
export SCAN_CHAINS = {scan_in[0] scan_out[0] core_clk} {scan_in[1] scan_out[1] core_clk}

# Clock tree and repair
# Hold repair aims 11 ps past the target: the global-route estimate, which the last repair reads, met hold 5.1 ps
# better than sign-off at the 95th percentile of slice r12's endpoints at FF, and flat timing loses another 4 to
# 6 ps inside a block (runs/slice-base-margins.rst). The few endpoints with larger gaps get their own hold
# uncertainty in flow/cts_post.tcl.
export HOLD_SLACK_MARGIN = 11

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
