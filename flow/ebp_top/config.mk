export DESIGN_NAME = ebp_top
export DESIGN_NICKNAME = ebp_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE ?= $(PROJECT_DIR)/constraints/ebp_top.sdc
export LEVEL_SDC = $(SDC_FILE)
# scan controls get the shift period in the merged constraints of the flow
export FLOW_MERGED_MODES = 1

# partitions from their abstracts
PARTITION_VIEW ?= $(PROJECT_DIR)/build/$(1)/flow/results/asap7/$(1)/base/$(1)$(if $(filter final,$(ABSTRACT_STAGE)),,_$(ABSTRACT_STAGE))
export ABSTRACT_STAGE ?= place
export ADDITIONAL_LEFS += $(foreach part,ebp_frontend ebp_slice,$(call PARTITION_VIEW,$(part)).lef)
export SLOW_LIB_FILES += $(foreach part,ebp_frontend ebp_slice,$(call PARTITION_VIEW,$(part))_slow.lib)
export FAST_LIB_FILES += $(foreach part,ebp_frontend ebp_slice,$(call PARTITION_VIEW,$(part))_fast.lib)
export TYPICAL_LIB_FILES += $(foreach part,ebp_frontend ebp_slice,$(call PARTITION_VIEW,$(part))_typical.lib)

# floorplan
export TOP_EDGE_MARGIN = 8.0
export TOP_CHANNEL = 12.0
export TOP_EAST_STRIP = 36.0
export TOP_KEEPOUT = 35.0
export TOP_CROSS_CELLS = u_station.* u_gather.slice_select* u_gather.taken* u_gather.res_ready* u_gather.granted* u_gather.count* u_gather.write_pointer* u_gather.read_pointer*
export TOP_STRIP_CELLS = u_gather.u_output.*
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/ebp_top/outline.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/ebp_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ebp_top/macros.tcl
export PDN_TCL = $(FLOW_DIR)/ebp_top/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.50
