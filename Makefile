LEVELS = ebp_slice ebp_frontend ebp_top
PARTITIONS = ebp_slice ebp_frontend
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=

.PHONY: all synth bench model model-test test signoff bench-steps flow-steps
.PHONY: $(foreach level,$(LEVELS),bench-$(level) early-$(level) signoff-$(level) place-$(level) route-$(level))

all: synth

# synthesis and equivalence
include tools/synth.mk

# physical flow: floorplan, scan, placement, clock tree, routing and views
-include tools/pnr.mk

# simulator and timer of the own checks
include tools/checks.mk

synth: $(addprefix synth-,$(LEVELS))

# a level's hooks into the physical flow, its bench groups and its sign-off
define level_targets
pnr-$(1)-netlist: build/$(1)/synth/$(1).v

place-$(1): pnr-$(1)-place

route-$(1): pnr-$(1)-route

bench-$(1):
	$$(SIGNOFF) run signoff/$(1).toml --only $$(BENCH_GROUPS) -j $$(SIGNOFF_CORES) --out build/signoff/$(1).bench

signoff-$(1): route-$(1)
	$$(SIGNOFF) run signoff/$(1).toml -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# bench groups of the sign-off, on the RTL; the partitions run where they stand in the top,
# so coverage and mutants, which draw over the whole RTL, run once at the top; the front-end
# also runs its own draw of mutants, since only that check runs its extra bench
BENCH_GROUPS ?= lock,design,bench
bench-ebp_top: BENCH_GROUPS = lock,design,bench,coverage,mutants
bench-ebp_frontend: BENCH_GROUPS = lock,design,bench,mutants

bench: $(addprefix bench-,$(LEVELS))

# the stop, the miss runs at their three lengths and the workload, with LANES set in a copy of
# the package: make bench-lanes8 (LANES_RTL names another RTL folder, LANES_BUILD another build folder)
LANES_RTL ?= rtl
LANES_BUILD ?= build
LANES_RUNS = test=stop test=miss_runs test=workload

bench-lanes%:
	rm -rf $(LANES_BUILD)/lanes$*
	mkdir -p $(LANES_BUILD)/lanes$*
	sed 's/^\( *localparam int LANES = \)[0-9]*;/\1$*;/' $(LANES_RTL)/ebp_pkg.sv > $(LANES_BUILD)/lanes$*/ebp_pkg.sv
	grep -q '^ *localparam int LANES = $*;' $(LANES_BUILD)/lanes$*/ebp_pkg.sv
	sed -e 's|^rtl/ebp_pkg.sv$$|$(LANES_BUILD)/lanes$*/ebp_pkg.sv|' -e 's|^rtl/|$(LANES_RTL)/|' tb/files.f > $(LANES_BUILD)/lanes$*/files.f
	failed=0; \
	for run in $(LANES_RUNS); do \
	  log=$(LANES_BUILD)/lanes$*/$$(echo $$run | tr '=,' '-_').log; \
	  $(call bench_run,$(LANES_BUILD)/lanes$*/files.f,+$$(echo $$run | sed 's/,/ +/g')) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run (exit $$status, $$log)"; \
	    grep 'BENCH FAIL' $$log | head -5; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE \|^bench: stop' $$log; \
	done; \
	echo "lanes $*: $$failed of $(words $(LANES_RUNS)) runs failed"; \
	test $$failed -eq 0

model:
	bash model/murphi/run.sh

model-test:
	python3 -m pytest -q model/test_model.py

# constraints and taps before routing: the slice on its placed layout, the others on their netlists
early-ebp_slice: place-ebp_slice
	$(SIGNOFF) run signoff/ebp_slice.toml --early $(call pnr_results,ebp_slice)/3_place.odb.def

early-ebp_frontend: synth-ebp_frontend
	$(SIGNOFF) run signoff/ebp_frontend.toml --early build/ebp_frontend/synth/ebp_frontend.v

early-ebp_top: synth-ebp_top
	$(SIGNOFF) run signoff/ebp_top.toml --early build/ebp_top/synth/ebp_top.v

# the slice's placed netlist, scan included, against its RTL
equiv-placed-ebp_slice: place-ebp_slice
	$(MAKE) --no-print-directory equiv-ebp_slice EQUIV_NETLIST=$(call pnr_results,ebp_slice)/3_place.v

# what CI runs, a step at a time
BENCH_STEPS = $(addprefix bench-,$(LEVELS))
FLOW_STEPS = place-ebp_slice pnr-test equiv-placed-ebp_slice $(addprefix early-,$(LEVELS)) checks-rtl checks-test model-test

bench-steps:
	@echo $(BENCH_STEPS)

flow-steps:
	@echo $(FLOW_STEPS)

# each step's log goes to build/ci, and the last line counts the steps that passed
test:
	@bash .ci/steps

# own checks: what the sign-off does not measure
.PHONY: checks checks-rtl checks-test checks-layout checks-layout-test

checks-rtl: synth
	bash scripts/run_checks.sh rtl

checks-test:
	python3 -m unittest tests/test_checks.py tests/test_budget_sheet.py tests/test_check_views.py tests/test_spare_check.py tests/test_drc_windows.py \
	  tests/test_drc_undrawn.py tests/test_power_breakdown.py tests/test_speed_record.py tests/test_scan_order_check.py tests/test_scan_order.py

checks-layout: $(addprefix route-,$(LEVELS))
	bash scripts/run_checks.sh layout

checks-layout-test: route-ebp_slice
	python3 -m unittest tests/test_flat_check.py

checks: checks-rtl checks-test checks-layout checks-layout-test flat-timing

# the kit's DRC deck on the 10 um windows that the release's sign-off drc runs did not draw
# (the window records in runs/drc-windows-1.3/); at the top, the windows that hold its own
# area or a partition's edge; the seed runs of release 1.1 add the stock rules that a single
# draw can miss
DRC_DECK ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_JOBS ?= 4
DRC_RECORDS ?= runs/drc-windows-1.3
DRC_STOCK_RECORDS ?= runs/drc-windows-1.1
undrawn_set = never drawn
undrawn_set_ebp_top = wanted, never drawn
.PHONY: drc-undrawn $(addprefix drc-undrawn-,$(LEVELS)) drc-record $(addprefix drc-record-,$(LEVELS))
drc-undrawn: $(addprefix drc-undrawn-,$(LEVELS))

$(foreach level,$(LEVELS),drc-undrawn-$(level)): drc-undrawn-%: route-%
	mkdir -p build/drc-undrawn
	python3 scripts/drc_undrawn.py --gds $(call pnr_results,$*)/6_final.gds --record $(DRC_RECORDS)/$*.txt \
	  --set "$(or $(undrawn_set_$*),$(undrawn_set))" --deck $(DRC_DECK) --out build/drc-undrawn/$* -j $(DRC_JOBS) \
	  $(foreach folder,$(DRC_STOCK_RECORDS),--stock-record $(folder)/$*.txt) \
	  --def $(call pnr_results,$*)/6_final.def \
	  > build/drc-undrawn/$*.txt; status=$$?; cat build/drc-undrawn/$*.txt; exit $$status

# window records of the sign-off drc runs in build/signoff (a partition's windows with their
# share under its SRAMs, the top's split by its partitions' outlines)
drc-record: $(addprefix drc-record-,$(LEVELS))

record_lefs_ebp_slice = --cover $(foreach macro,fakeregfile_128x64 fakeram_256x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
record_lefs_ebp_frontend = --cover $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
record_lefs_ebp_top = $(foreach part,ebp_frontend ebp_slice,--lef $(call pnr_results,$(part))/$(part).lef)

$(foreach level,$(LEVELS),drc-record-$(level)): drc-record-%:
	mkdir -p build/drc-record
	(echo "# generated by scripts/drc_windows.py (make drc-record-$*) from the drc folder of build/signoff/$*"; \
	  python3 scripts/drc_windows.py $(record_lefs_$*) --def $(call pnr_results,$*)/6_final.def build/signoff/$*) \
	  > build/drc-record/$*.txt

# flat timing of the top in every context, and the port budget sheet generated from it
.PHONY: flat-timing
flat-timing: $(addprefix route-,$(LEVELS))
	FLAT_RUN="the layouts of commit $$(git rev-parse --short HEAD)" \
	  bash scripts/flat_all.sh build/flat/run $(foreach level,$(LEVELS),$(call pnr_work,$(level)))

# hand-off views of each level: GDS, LEF, netlist, Liberty and SPEF by corner, and constraints
VIEW_CORNERS = slow typical fast
VIEW_CHECK = python3 scripts/check_views.py build/views $(call pnr_work,ebp_top) --signoff signoff/ebp_top.toml
.PHONY: views views-check views-test $(addprefix views-,$(LEVELS))

level_abstract = $(call pnr_results,$(1))/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(call pnr_results,$(1))/$(1)_$(corner).lib)
level_spef = $(foreach corner,$(VIEW_CORNERS),$(call pnr_results,$(1))/$(1)_$(corner).spef)

# The views are taken from the routed layouts as they stand, because the top was built and
# signed off on them. -o keeps make from running the layout again, and the abstract and timing
# views are written again only where one is missing or older than the routed database.
define level_views
$(call pnr_results,$(1))/6_final.odb: | route-$(1)

$(call level_abstract,$(1)) &: $(call pnr_results,$(1))/6_final.odb
	$$(MAKE) --no-print-directory pnr-$(1)-abstract ABSTRACT_STAGE=final -o pnr-$(1)-route

$(call level_spef,$(1)) &: $(call pnr_results,$(1))/6_final.odb
	for corner in $(VIEW_CORNERS); do \
	  $$(call pnr_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/spef.tcl RUN_LOG_NAME_STEM=spef_$$$$corner \
	    CORNERS=$$$$corner SPEF_CORNER=$$$$corner ABSTRACT_STAGE=final || exit 1; \
	done

# make keeps the dates it read before the route, which can renew the database and remove the
# views, so the recipe asks for the abstract again, which writes only what is missing or older
views-$(1): $(call level_abstract,$(1)) $(call level_spef,$(1))
	$$(MAKE) --no-print-directory pnr-$(1)-abstract ABSTRACT_STAGE=final -o pnr-$(1)-route
	rm -rf build/views/$(1)
	mkdir -p build/views/$(1)
	cp $(call pnr_results,$(1))/6_final.gds build/views/$(1)/$(1).gds
	cp $(call pnr_results,$(1))/6_final.v build/views/$(1)/$(1).v
	cp $(call level_abstract,$(1)) $(call level_spef,$(1)) build/views/$(1)/
	cp constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc build/views/$(1)/
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# the top's timing views hold the partitions' own
$(call level_abstract,ebp_top) $(call level_spef,ebp_top): $(foreach part,$(PARTITIONS),$(call level_abstract,$(part)))

views: $(addprefix views-,$(LEVELS))
	$(VIEW_CHECK)

views-check:
	$(VIEW_CHECK)

views-test:
	python3 -m unittest tests/test_check_views.py

# whole sign-off: the partitions side by side while the top is laid out, then the top
signoff-ebp_top: $(addprefix signoff-,$(PARTITIONS))

signoff: $(addprefix signoff-,$(LEVELS)) views checks

# stages of the slice's scan_out paths at the slow corner, on the routed layout as it stands
# (runs/scan-out-trace.rst); no prerequisite, so that the routed slice is read and not touched
.PHONY: trace-scan-out
trace-scan-out:
	$(call pnr_make,ebp_slice) run RUN_SCRIPT=$(CURDIR)/scripts/trace_scan_out.tcl RUN_LOG_NAME_STEM=trace_scan_out CORNERS=slow

# timing of a build's synthesized netlists and routed layouts at this branch's constraints, each level
# and flat, on the build's own sign-off parasitics, beside two trial syntheses of the RTL and the
# same layouts timed at the release's constraints (runs/speed-1.3.rst)
SPEED_BUILD ?= build
SPEED_OUT ?= build/speed
SPEED_RELEASE ?= 0990716
SPEED_RECORD ?= runs/speed-1.3.rst
.PHONY: speed-1.3
speed-1.3:
	$(MAKE) --no-print-directory synth SYNTH_BUILD=$(SPEED_OUT)/synth-rvt-lvt SYNTH_FLAVOURS="RVT LVT"
	$(MAKE) --no-print-directory synth SYNTH_BUILD=$(SPEED_OUT)/synth-slvt SYNTH_FLAVOURS="RVT LVT SLVT"
	bash scripts/speed_all.sh $(SPEED_OUT)/run $(SPEED_BUILD)
	rm -rf $(SPEED_OUT)/release-root
	mkdir -p $(SPEED_OUT)/release-root
	git archive $(SPEED_RELEASE) constraints | tar -x -C $(SPEED_OUT)/release-root
	SPEED_CONSTRAINTS=$(abspath $(SPEED_OUT))/release-root SPEED_STAGES=routed \
	  bash scripts/speed_all.sh $(SPEED_OUT)/release $(SPEED_BUILD)
	python3 scripts/speed_record.py --run $(SPEED_OUT)/run --build $(SPEED_BUILD) --record $(SPEED_RECORD) \
	  --synth "RVT LVT=$(SPEED_OUT)/synth-rvt-lvt" --synth "RVT LVT SLVT=$(SPEED_OUT)/synth-slvt" \
	  --calibration $(SPEED_OUT)/release \
	  --generator "generated by scripts/speed_record.py, make speed-1.3, from the timing sessions of scripts/speed_timing.tcl"
