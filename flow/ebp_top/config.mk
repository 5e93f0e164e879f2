export DESIGN_NAME = ebp_top
export DESIGN_NICKNAME = ebp_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE ?= $(PROJECT_DIR)/constraints/ebp_top.sdc
export LEVEL_SDC = $(SDC_FILE)
# scan controls get the shift period in the merged constraints of the flow
export FLOW_MERGED_MODES = 1
# hold at the core outputs against the flat timing's mean clock arrival, which stands about
# 45 ps after the top's own at FF (axi_arid: reference 293.0 against 247.5 ps), in ps
export FLOW_OUTPUT_HOLD = 45

# partitions from their abstracts
PARTITION_VIEW ?= $(PROJECT_DIR)/build/$(1)/flow/results/asap7/$(1)/base/$(1)$(if $(filter final,$(ABSTRACT_STAGE)),,_$(ABSTRACT_STAGE))
export ABSTRACT_STAGE ?= final
export ADDITIONAL_LEFS += $(foreach part,ebp_frontend ebp_slice,$(call PARTITION_VIEW,$(part)).lef)
export SLOW_LIB_FILES += $(foreach part,ebp_frontend ebp_slice,$(call PARTITION_VIEW,$(part))_slow.lib)
export FAST_LIB_FILES += $(foreach part,ebp_frontend ebp_slice,$(call PARTITION_VIEW,$(part))_fast.lib)
export TYPICAL_LIB_FILES += $(foreach part,ebp_frontend ebp_slice,$(call PARTITION_VIEW,$(part))_typical.lib)
export ADDITIONAL_GDS += $(foreach part,ebp_frontend ebp_slice,$(PROJECT_DIR)/build/$(part)/flow/results/asap7/$(part)/base/6_final.gds)

# floorplan
export TOP_EDGE_MARGIN = 8.0
export TOP_CHANNEL = 12.0
export TOP_EAST_STRIP = 36.0
export TOP_KEEPOUT = 35.0
export TOP_CROSS_EAST = 110.0
export TOP_CROSS_CELLS = u_gather.slice_select* u_gather.taken* u_gather.res_ready* u_gather.granted* u_gather.count* u_gather.write_pointer* u_gather.read_pointer* u_gather.g_entry* u_gather.cross_* u_gather.u_cross_gate.* u_reset.released_delayed*
export TOP_BROADCAST_LENGTH = 45.0
export TOP_BROADCAST_CELLS = u_station.* u_regs.cbw_*
export TOP_SOUTH_ARM_CELLS = u_gather.south_*
export TOP_NORTH_ARM_CELLS = u_gather.north_*
export TOP_STRIP_CELLS = u_gather.u_output.* u_reset.port_open_east*
export TOP_RESET_CELLS = u_reset.u_axi_reset.* u_reset.u_release_sync.*
export TOP_RESET_REACH = 8.0
export TOP_READ_CELLS = u_read_slice.*
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/ebp_top/outline.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/ebp_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ebp_top/macros.tcl
export PDN_TCL = $(FLOW_DIR)/ebp_top/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ebp_top/spares.tcl
export PLACE_DENSITY = 0.50
# The placer's own repair inserts buffers that it then keeps out of the regions, up to 200 um from
# their nets; repair after global placement leaves them beside their nets.
export GPL_TIMING_DRIVEN = 0

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/ebp_top/cts_regions.tcl

# global route
# The repair after global routing buffered 3,035 nets into and over the partitions for edge rates
# that no limit asks for, and left the channels overflowing (GRT-0232); timing is repaired after the tree.
export SKIP_INCREMENTAL_REPAIR = 1

# repair after the tree overfixes setup by 35 ps. The partitions' views read a port path some
# 10 ps better than flat timing does: with 20 ps, axi_arready into the front-end kept +27.2 ps
# at the top's sign-off and +16.9 ps flat (layout run 72), so the repair stopped short of the
# flat margin that the release aims at. A margin of 30 ps in an earlier release 1.3 layout
# left the long scan_in[17] path at -7.4 ps against -3.0 ps with 20 (not traced); that path's
# cause, the route of its buffers round the front-end, was removed with the scan pins' move
export SETUP_SLACK_MARGIN = 35
