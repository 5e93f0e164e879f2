# synthesis and its equivalence proof, one level at a time

SYNTH_EXE ?= gatesyn
EQUIV_EXE ?= eqcheck
SYNTH_THREADS ?= 4
SYNTH_FLAVOURS ?= RVT LVT
# another folder keeps a trial synthesis apart from the one that the layout reads
SYNTH_BUILD ?= build
SYNTH_LEVELS = ebp_slice ebp_frontend ebp_top
export FLOW_HOME ?= /opt/orfs/flow
nldm = $(FLOW_HOME)/platforms/asap7/lib/NLDM

rtl_common = rtl/ebp_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
rtl_frontend = rtl/mem/ebp_ram_256x128.sv rtl/mem/ebp_ram_256x32.sv rtl/mem/ebp_regfile_64x64.sv $(sort $(wildcard rtl/frontend/*.sv))
rtl_slice = rtl/mem/ebp_ram_256x64.sv rtl/mem/ebp_regfile_128x64.sv $(sort $(wildcard rtl/slice/*.sv))
rtl_top = $(sort $(wildcard rtl/top/*.sv))

synth_sources_ebp_slice = $(rtl_common) $(rtl_slice)
synth_sources_ebp_frontend = $(rtl_common) $(rtl_frontend)
synth_sources_ebp_top = $(rtl_common) $(rtl_frontend) $(rtl_slice) $(rtl_top)

synth_top = $(or $(synth_top_$(1)),$(1))

synth_macros_ebp_slice = fakeregfile_128x64 fakeram_256x64
synth_macros_ebp_frontend = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
synth_macros_ebp_top =

# the top's partitions stay boxes in its reference as in its netlist
equiv_boxes_ebp_top = --blackbox ebp_frontend --blackbox ebp_slice
equiv_clocks_ebp_top = 'core_clk', 'ahb_hclk'
equiv_clocks_ebp_slice = 'core_clk'
equiv_clocks_ebp_frontend = 'core_clk'

# every flavour the layout may use, since repair swaps thresholds
equiv_cell_libs = $(foreach flavour,RVT LVT SLVT,\
  $(nldm)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(nldm)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(nldm)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(nldm)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(nldm)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)

.PHONY: FORCE $(foreach level,$(SYNTH_LEVELS),synth-$(level) equiv-$(level))

define synth_level
# The stamp holds the sums of everything that the netlist depends on, and is rewritten
# only when one of them changes, so that a fresh checkout does not synthesize again.
$(SYNTH_BUILD)/$(1)/synth/inputs.sha256: FORCE $(synth_needs_$(1))
	@mkdir -p $$(@D)
	@{ $(SYNTH_EXE) --version; echo "$(FLOW_HOME) $(SYNTH_FLAVOURS) $(synth_macros_$(1))"; \
	   sha256sum tools/synth.tcl tools/synth.mk constraints/$(call synth_top,$(1)).sdc $(synth_sources_$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SYNTH_BUILD)/$(1)/synth/$(call synth_top,$(1)).v: $(SYNTH_BUILD)/$(1)/synth/inputs.sha256
	rm -rf $(SYNTH_BUILD)/$(1)/synth/stages $$@
	$(SYNTH_EXE) tools/synth.tcl $(call synth_top,$(1)) $(SYNTH_BUILD)/$(1)/synth $(SYNTH_THREADS) "$(SYNTH_FLAVOURS)" "$(synth_macros_$(1))" \
	  $(synth_sources_$(1)) > $(SYNTH_BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(SYNTH_BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(SYNTH_BUILD)/$(1)/synth/synth.log
	awk -f tools/cell_counts.awk $(SYNTH_BUILD)/$(1)/synth/cells.txt > $(SYNTH_BUILD)/$(1)/synth/counts.txt
	awk -f tools/synth_estimate.awk $(SYNTH_BUILD)/$(1)/synth/synth.log $(SYNTH_BUILD)/$(1)/synth/results.txt > $(SYNTH_BUILD)/$(1)/synth/estimate.txt
	cat $(SYNTH_BUILD)/$(1)/synth/counts.txt

synth-$(1): $(SYNTH_BUILD)/$(1)/synth/$(call synth_top,$(1)).v

# Proves EQUIV_NETLIST (the synthesized one unless given) against the RTL. The checker
# refuses links and inputs in its own folder, so it runs in the real synth folder with
# its inputs below, and the scan outputs, which the RTL ties low, are left out of both.
equiv-$(1): build/$(1)/synth/$(call synth_top,$(1)).v
	rm -rf build/$(1)/synth/equiv
	mkdir -p build/$(1)/synth/equiv/ref build/$(1)/synth/equiv/net
	$(SYNTH_EXE) ref --top $(call synth_top,$(1)) $(equiv_boxes_$(1)) $(foreach lib,$(equiv_cell_libs) $(foreach macro,$(synth_macros_$(1)),$(nldm)/$(macro).lib),--lib $(lib)) \
	  --remove-port scan_out --findings build/$(1)/synth/equiv/ref/findings.txt -o build/$(1)/synth/equiv/ref/ref.v \
	  $(synth_sources_$(1)) > build/$(1)/synth/equiv/ref.log 2>&1 || { cat build/$(1)/synth/equiv/ref.log; exit 1; }
	python3 tools/drop_outputs.py $$(or $$(EQUIV_NETLIST),build/$(1)/synth/$(call synth_top,$(1)).v) build/$(1)/synth/equiv/net/net.v scan_out
	@{ echo "input_paths:"; \
	  echo "  - ['equiv/ref/ref.v', 'equiv/ref/ref.v.boxes']"; \
	  echo "  - ['equiv/net/net.v', 'equiv/ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(call synth_top,$(1))'"; \
	  echo "verilog_design2_top: '$(call synth_top,$(1))'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(equiv_cell_libs) $(foreach macro,$(synth_macros_$(1)),$(nldm)/$(macro).lib),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(equiv_clocks_$(1))]"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'equiv/report.json'"; \
	  echo "log_file: 'equiv/eqcheck.log'"; \
	  $(if $(filter ebp_top,$(call synth_top,$(1))),echo "control_rule: off";) } > build/$(1)/synth/equiv/job.yaml
	cd $$$$(realpath build/$(1)/synth) && $(EQUIV_EXE) --config equiv/job.yaml > equiv/verdict.txt 2>&1; \
	  status=$$$$?; tail -3 equiv/verdict.txt; exit $$$$status
endef
comma := ,
space := $(subst ,, )
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))
