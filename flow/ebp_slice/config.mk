export DESIGN_NAME = ebp_slice
export DESIGN_NICKNAME = ebp_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACRO_NAMES = fakeregfile_128x64 fakeram_256x64
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ebp_slice.sdc
export LEVEL_SDC = $(SDC_FILE)
# scan controls get the shift period in the merged constraints of the flow
export FLOW_MERGED_MODES = 1

# floorplan
export TARGET_UTILIZATION = 0.52
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/ebp_slice/outline.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/ebp_slice/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ebp_slice/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export POST_PDN_TCL = $(FLOW_DIR)/ebp_slice/pin_access.tcl
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ebp_slice/spares.tcl
# The router's faults at the pins of the third and fourth SRAM columns, which it left at 0.58
# and 0.60 alike, came from vias on the M5 track inside the pin edge, not from the density. With
# that track blocked and the straps in front of the pins cut (pin_access.tcl) the router leaves
# none at 0.58 before the ECO stage; 0.60 was not laid out again.
export PLACE_DENSITY = 0.58

# clock tree and repair
# Hold is repaired to 10 ps only: at 15 and 20 ps the hold buffers (2,751 at 20 ps) crowded the
# bank pins, and the router left 30 and 24 spacing faults there.
export HOLD_SLACK_MARGIN = 10
