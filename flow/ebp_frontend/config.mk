export DESIGN_NAME = ebp_frontend
export DESIGN_NICKNAME = ebp_frontend
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ebp_frontend.sdc
export LEVEL_SDC = $(SDC_FILE)
# scan controls get the shift period in the merged constraints of the flow
export FLOW_MERGED_MODES = 1

# floorplan
export TARGET_UTILIZATION = 0.54
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/ebp_frontend/outline.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/ebp_frontend/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ebp_frontend/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pin_edge.tcl
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ebp_frontend/spares.tcl
export PLACE_DENSITY = 0.60
# Port buffers are put in and fixed by their pins before global placement, in place of the
# flow's own, which placement and repair moved up to 163 um inside.
export DONT_BUFFER_PORTS = 1
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_R
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ebp_frontend/port_buffers.tcl
