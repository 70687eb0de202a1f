# Settings shared by both levels

# Repository root, from the root Makefile
export PROJECT

export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang

# Synthesis
# LVT, named first, gives the flops and clock buffers; SLVT is left to timing repair, because the Makefile bars it
# from synthesis. The stock adder map and the coarse ABC pass give slower logic at this size and are left out.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYPICAL_LIBS)

# Parasitics: the platform's, with clock wires on M5
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/set_rc.tcl

# Floorplan
export FLOW_SDC = $(SDC_FILE)
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export POST_PDN_TCL = $(PROJECT)/flow/flow_checks.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/global_place_post.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Clock tree and repair
# The port budgets follow the tree, so timing repair waits for the SDC to be read again after it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# -balance_levels is left out: this OpenROAD takes it as obsolete and does nothing with it
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}
# A hold margin of 20 ps made every scan hop at FF a repair target (8,476 endpoints) and the repair stalled;
# 5 ps covers the few ps that flat timing finds worse than the block alone
export HOLD_SLACK_MARGIN = 5
# Slice r11 read +0.1 ps of setup after global route and -8.7 ps in sign-off on extracted wires: the repair
# aims 15 ps past the target
export SETUP_SLACK_MARGIN = 15
# The flow repairs slew at the slow corner; sign-off of slice r11 found 23 pins at up to 329 ps at FF against
# the 320 ps limit, where the same pins read 304 ps at SS
export SLEW_MARGIN = 15

# Reports
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/final_pre.tcl
