export DESIGN_NAME = ebp_frontend
export DESIGN_NICKNAME = ebp_frontend
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ebp_frontend.sdc
export LEVEL_SDC = $(SDC_FILE)

# floorplan
export TARGET_UTILIZATION = 0.54
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/ebp_frontend/outline.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/ebp_frontend/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ebp_frontend/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
