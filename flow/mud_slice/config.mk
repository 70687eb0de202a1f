# Detector slice
export DESIGN_NAME = mud_slice
export DESIGN_NICKNAME = mud_slice

# Sources
RTL_ROOT ?= $(PROJECT)/rtl
export VERILOG_FILES ?= $(sort $(wildcard $(RTL_ROOT)/common/*.sv)) $(sort $(wildcard $(RTL_ROOT)/slice/*.sv))
export SDC_FILE = $(FLOW_SDC_FILE)

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
MACRO_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
MACRO_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
MACRO_TYPICAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(PROJECT)/flow/common.mk

# Floorplan, placement and routing
include $(PROJECT)/flow/mud_slice/floorplan.mk
