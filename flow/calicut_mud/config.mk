# Calicut-MUD top level
export DESIGN_NAME = calicut_mud
export DESIGN_NICKNAME = calicut_mud

# Sources: the slices come as hardened blocks, so their RTL stays out of synthesis
RTL_ROOT ?= $(PROJECT)/rtl
export VERILOG_FILES ?= $(sort $(wildcard $(RTL_ROOT)/common/*.sv)) $(sort $(wildcard $(RTL_ROOT)/top/*.sv))
export SDC_FILE = $(FLOW_SDC_FILE)
export SLICE_VIEW_DIR

# Slice views, planned or built (SLICE_VIEW_DIR from the root Makefile)
export ADDITIONAL_LEFS = $(SLICE_VIEW_DIR)/mud_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEW_DIR)/mud_slice_slow.lib
MACRO_SLOW_LIBS = $(SLICE_VIEW_DIR)/mud_slice_slow.lib
MACRO_FAST_LIBS = $(SLICE_VIEW_DIR)/mud_slice_fast.lib
MACRO_TYPICAL_LIBS = $(SLICE_VIEW_DIR)/mud_slice_typical.lib
export ADDITIONAL_GDS = $(wildcard $(SLICE_VIEW_DIR)/mud_slice.gds)

include $(PROJECT)/flow/common.mk

# Floorplan, placement and routing
include $(PROJECT)/flow/calicut_mud/floorplan.mk
