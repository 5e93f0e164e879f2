# place and route of the three levels with laypnr in the stock ORFS flow

PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 4
PNR_LEVELS = ebp_slice ebp_frontend ebp_top
# AO211x2 breaks the kit deck's GATE.ACTIVE.S.4 inside its own layout
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* AO211x2_ASAP7_75t_*
FLOW_HOME ?= /opt/orfs/flow
# partitions hand the top the views of their routed layouts; place gives early ones
ABSTRACT_STAGE ?= final
# a picture of 6_final shows the routed level; the top draws its partitions' macros from the
# layouts that its views came from
PICTURE_STAGE ?= 3_place

pnr_work = $(CURDIR)/build/$(1)/flow
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/base
pnr_logs = $(call pnr_work,$(1))/logs/asap7/$(1)/base
pnr_netlist = build/$(1)/synth/$(1).v
pnr_view = $(call pnr_results,$(1))/$(1)$(if $(filter final,$(ABSTRACT_STAGE)),,_$(ABSTRACT_STAGE))
pnr_abstract_lefs = $(if $(filter ebp_top,$(1)),$(foreach part,ebp_frontend ebp_slice,$(call pnr_view,$(part)).lef))
pnr_partition_def = $(call pnr_results,$(1))/$(if $(filter place,$(ABSTRACT_STAGE)),3_place,6_final).odb.def
pnr_sdc = $(firstword $(wildcard constraints/$(1).sdc) build/$(1)/synth_tmp/$(1).sdc)

# scripts that only report or write views change no layout
pnr_report_scripts = flow/abstract.tcl flow/spef.tcl flow/check_placed.tcl flow/check_routed.tcl flow/power_report.tcl
pnr_inputs = $(call pnr_netlist,$(1)) $(call pnr_sdc,$(1)) \
  $(filter-out $(pnr_report_scripts),$(sort $(wildcard flow/*.tcl flow/*.py flow/*.mk flow/$(1)/*))) \
  $(foreach lef,$(call pnr_abstract_lefs,$(1)),$(lef) $(lef:.lef=_slow.lib) $(lef:.lef=_typical.lib) $(lef:.lef=_fast.lib))

# the ECO after routing runs again only when what it reads changes in content
pnr_eco_inputs = $(call pnr_results,$(1))/5_3_fillcell.odb $(call pnr_sdc,$(1)) flow/eco.tcl flow/common.mk flow/$(1)/config.mk tools/pnr.mk \
  $(foreach lef,$(call pnr_abstract_lefs,$(1)),$(lef) $(lef:.lef=_slow.lib) $(lef:.lef=_fast.lib))
pnr_eco_stamp = $(call pnr_results,$(1))/5_4_eco.sha256

# the netlist and SDC go in as the results of synthesis, and -o keeps make from rebuilding them;
# the flow's own steps run one at a time, since its makefile is not safe under -j
pnr_make = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call pnr_work,$(1)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS='$(PNR_DONT_USE)' ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
  SDC_FILE=$(CURDIR)/$(call pnr_sdc,$(1)) \
  -o $(call pnr_results,$(1))/1_2_yosys.v -o $(call pnr_results,$(1))/1_2_yosys.sdc

.PHONY: $(foreach level,$(PNR_LEVELS),pnr-$(level)-netlist pnr-$(level)-place pnr-$(level)-abstract pnr-$(level)-route pnr-$(level)-picture pnr-$(level)-clean)
.PHONY: pnr-ci pnr-test

# what CI needs of the layout: the slice placed and checked, and the floorplan check seen to fail on a bad case
pnr-ci: pnr-ebp_slice-place pnr-test

pnr-test:
	python3 -m unittest tests/test_check_floorplan.py

define pnr_level
# a change in content of the netlist, the SDC, the flow's scripts and settings, or a partition's
# views starts the level afresh
pnr-$(1)-netlist:
	mkdir -p $(call pnr_work,$(1))
	{ echo "$(PNR_EXE) $(PNR_THREADS) $(PNR_DONT_USE) $(FLOW_HOME)"; sha256sum $(call pnr_inputs,$(1)); } > $(call pnr_work,$(1))/inputs.sha256.new
	if ! cmp -s $(call pnr_work,$(1))/inputs.sha256.new $(call pnr_work,$(1))/inputs.sha256; then \
	  find $(call pnr_work,$(1)) -mindepth 1 -maxdepth 1 ! -name inputs.sha256.new -exec rm -rf {} + && \
	  mkdir -p $(call pnr_results,$(1)) && \
	  cp $(call pnr_netlist,$(1)) $(call pnr_results,$(1))/1_2_yosys.v && \
	  cp $(call pnr_sdc,$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc && \
	  mv $(call pnr_work,$(1))/inputs.sha256.new $(call pnr_work,$(1))/inputs.sha256; \
	else rm $(call pnr_work,$(1))/inputs.sha256.new; fi

pnr-$(1)-place: pnr-$(1)-netlist
	$(call pnr_make,$(1)) place
	rm -f $(call pnr_results,$(1))/2_floorplan.odb.def $(call pnr_results,$(1))/3_place.odb.*
	$(call pnr_make,$(1)) 2_floorplan.odb.def 3_place.odb.def 3_place.odb.v
	cp $(call pnr_results,$(1))/3_place.odb.v $(call pnr_results,$(1))/3_place.v
	$(call pnr_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed
	@! grep -H 'WARNING STA-[0-9]*\].* not found' $(call pnr_logs,$(1))/1_synth.log || \
	  (echo "pnr: constraints that match nothing in $(1)" && false)
	python3 scripts/check_floorplan.py --level $(1) --config flow/$(1)/config.mk \
	  --floorplan $(call pnr_results,$(1))/2_floorplan.odb.def --def $(call pnr_results,$(1))/3_place.odb.def \
	  $(foreach lef,$(call pnr_abstract_lefs,$(1)),--lef $(lef))

# views of a partition, one corner a session, from the stage that ABSTRACT_STAGE names; a view
# newer than its database stands, so that the top is not laid out again on an unchanged partition
pnr-$(1)-abstract: pnr-$(1)-$(if $(filter place,$(ABSTRACT_STAGE)),place,route)
	for corner in slow typical fast; do \
	  test $(call pnr_view,$(1))_$$$$corner.lib -nt $(call pnr_results,$(1))/$(if $(filter place,$(ABSTRACT_STAGE)),3_place,6_final).odb && continue; \
	  $(call pnr_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
	    CORNERS=$$$$corner ABSTRACT_CORNER=$$$$corner ALL_CORNERS="slow typical fast" ABSTRACT_STAGE=$(ABSTRACT_STAGE) || exit 1; \
	done

pnr-$(1)-route: pnr-$(1)-place
	$(call pnr_make,$(1)) cts route
	if ! sha256sum --status -c $(call pnr_eco_stamp,$(1)) 2>/dev/null; then \
	  rm -f $(call pnr_eco_stamp,$(1)); \
	  cmp -s $(call pnr_results,$(1))/5_3_fillcell.odb $(call pnr_results,$(1))/5_route.odb || \
	    cp $(call pnr_results,$(1))/5_3_fillcell.odb $(call pnr_results,$(1))/5_route.odb; \
	  $(call pnr_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  sha256sum $(call pnr_eco_inputs,$(1)) $(call pnr_results,$(1))/5_route.odb > $(call pnr_eco_stamp,$(1)); \
	fi
	# the flow's GDS merge runs on every call, so it runs here only after the routed database
	# changed, and the GDS that sign-off judged stands
	test $(call pnr_results,$(1))/6_final.gds -nt $(call pnr_results,$(1))/5_route.odb || $(call pnr_make,$(1)) finish
	rm -f $(call pnr_results,$(1))/4_cts.odb.def $(call pnr_results,$(1))/5_route.odb.def $(call pnr_results,$(1))/6_final.odb.*
	$(call pnr_make,$(1)) 4_cts.odb.def 5_route.odb.def 6_final.odb.def 6_final.odb.v
	$(call pnr_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/check_routed.tcl RUN_LOG_NAME_STEM=check_routed
	@violations=$$$$(cat $(call pnr_logs,$(1))/5_2_route.log $(call pnr_logs,$(1))/5_4_eco.log | grep 'DRT-0199' | tail -1 | awk '{print $$$$NF}' | tr -d .); \
	  echo "pnr: $(1) routed with $$$${violations:-unknown} router violations"; test "$$$$violations" = 0

pnr-$(1)-picture:
	python3 scripts/layout_picture.py --def $(call pnr_results,$(1))/$(PICTURE_STAGE).odb.def --png $(call pnr_work,$(1))/$(1)_$(PICTURE_STAGE).png \
	  $(foreach lef,$(call pnr_abstract_lefs,$(1)),--lef $(lef)) \
	  $(if $(filter ebp_top,$(1)),$(foreach part,ebp_frontend ebp_slice,--partition $(part)=$(call pnr_partition_def,$(part))))

pnr-$(1)-clean:
	rm -rf $(call pnr_work,$(1))
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

# the top places its partitions from their views, which its rebuild rule also reads
pnr-ebp_top-netlist: pnr-ebp_frontend-abstract pnr-ebp_slice-abstract

# power of a routed level at the activity of a sign-off run folder (POWER_RUN), with its parasitics and
# port loads; POWER_ODB gives another database of the level, and the top reads its partitions' timing
# models from the same run
POWER_OUT ?= build/power

define power_level
.PHONY: power-report-$(1)
power-report-$(1):
	@test -n "$(POWER_RUN)" || (echo "power: POWER_RUN names no sign-off run" && false)
	mkdir -p $(POWER_OUT)/$(1)
	POWER_DESIGN=$(1) POWER_RUN=$(POWER_RUN) POWER_OUT=$(POWER_OUT)/$(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  POWER_ODB=$(or $(POWER_ODB),$(call pnr_results,$(1))/6_final.odb) \
	  POWER_EXTRA_LIBS="$$$$(grep -l '^library (ebp_' $(POWER_RUN)/power/macro*.lib)" \
	  $(PNR_EXE) -no_init -no_splash -exit flow/power_report.tcl > $(POWER_OUT)/$(1)/power_report.log 2>&1 || \
	  (tail -20 $(POWER_OUT)/$(1)/power_report.log && false)
	@grep -m1 -A10 '^Group' $(POWER_OUT)/$(1)/power_report.log
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call power_level,$(level))))
