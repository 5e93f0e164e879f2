export DESIGN_NAME = ebp_slice
export DESIGN_NICKNAME = ebp_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACRO_NAMES = fakeregfile_128x64 fakeram_256x64
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ebp_slice.sdc
export LEVEL_SDC = $(SDC_FILE)

# floorplan
export TARGET_UTILIZATION = 0.52
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/ebp_slice/outline.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/ebp_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ebp_slice/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
