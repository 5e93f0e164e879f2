LEVELS = ebp_slice ebp_frontend ebp_top
PARTITIONS = ebp_slice ebp_frontend
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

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
	$$(SIGNOFF) run signoff/$(1).toml -j $$(SIGNOFF_CORES)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# bench groups of the sign-off, on the RTL; the partitions run where they stand in the top,
# so coverage and mutants, which draw over the whole RTL, run once at the top
BENCH_GROUPS ?= lock,design,bench
bench-ebp_top: BENCH_GROUPS = lock,design,bench,coverage,mutants

bench: $(addprefix bench-,$(LEVELS))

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
	python3 -m unittest tests/test_checks.py

checks-layout: $(addprefix route-,$(LEVELS))
	bash scripts/run_checks.sh layout

checks-layout-test: route-ebp_slice
	python3 -m unittest tests/test_flat_check.py

checks: checks-rtl checks-test checks-layout checks-layout-test

# hand-off views of each level: GDS, LEF, Liberty by corner, netlist, SPEF and constraints
.PHONY: views $(addprefix views-,$(LEVELS))

define level_views
views-$(1): route-$(1)
	$$(MAKE) --no-print-directory pnr-$(1)-abstract ABSTRACT_STAGE=final
	mkdir -p build/views/$(1)
	cp $$(call pnr_results,$(1))/6_final.gds build/views/$(1)/$(1).gds
	cp $$(call pnr_results,$(1))/6_final.v build/views/$(1)/$(1).v
	cp $$(call pnr_results,$(1))/6_final.spef build/views/$(1)/$(1).spef
	cp $$(call pnr_results,$(1))/$(1).lef build/views/$(1)/$(1).lef
	for corner in slow typical fast; do cp $$(call pnr_results,$(1))/$(1)_$$$$corner.lib build/views/$(1)/ || exit 1; done
	cp constraints/$(1).sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc build/views/$(1)/
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

views: $(addprefix views-,$(LEVELS))

# whole sign-off, one level at a time, the partitions before the top
signoff-ebp_top: $(addprefix signoff-,$(PARTITIONS))

signoff: $(addprefix signoff-,$(LEVELS)) checks views

.NOTPARALLEL: signoff signoff-ebp_top
