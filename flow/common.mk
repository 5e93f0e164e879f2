export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

macro_libs = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(macro_libs)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# placement
# The stitch gives the chains a first order for global placement; they are ordered again on the
# detailed placement, which the clock tree and the repairs then see.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scan_order.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER = M2

# clock tree and repair (margins in ps, the unit of the ASAP7 libraries)
# The tree is built at the slow corner, where clock slews run about 1.4 times the typical ones that
# the 60 ps limit at the register pins is read at; the first slice tree reached 119 ps there.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_sink_slew 70
export SKIP_CTS_REPAIR_TIMING = 1
# Setup is repaired to 15 ps, since flat timing of the top must keep at least 10 ps and a
# partition's paths read a few ps worse there than alone.
export SETUP_SLACK_MARGIN = 15
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Hold is repaired to 20 ps: the routed slice kept 2 ps at FF by sign-off's timing after a 10 ps
# margin, and a partition's hold reads 4 to 6 ps worse in flat timing of the top.
export HOLD_SLACK_MARGIN = 20
# The ECO after routing repairs hold below 5 ps at its own extraction: sign-off read 1.3 ps less
# on the release 1.0 slice, and 3 ps are kept beyond that.
export ECO_HOLD_MARGIN = 5
export SKIP_REPORT_METRICS = 1

# reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# routing
# Vias stay inside the SRAM pins on M4: the pins sit 24 nm from the ends of the macros' own M4 supply
# straps, and any M4 wire into them breaks corner and end-of-line spacing.
export VIA_IN_PIN_MIN_LAYER = M4
export VIA_IN_PIN_MAX_LAYER = M4

# spare clusters, after global placement
# Clusters are placed 20 um from the registers that they serve, so that legalization and the
# later repairs keep every register within 25 um of one.
export SPARE_PLACE_REACH = 20.0
export SPARE_MACRO_CLEARANCE = 2.0
