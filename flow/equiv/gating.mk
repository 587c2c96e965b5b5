# CLOCK GATES READ AS LOAD ENABLES
# The gated RTL is proved against the release 1.1 RTL of the main line, with
# every clock gate read as the load enable of the flops below it.
GATING_BUILD := $(BUILD)/gating
GATING_BASE ?= 539448b
GATING_RTL ?= $(RTL_DIR)
GATING_BUDGET ?= 1800
GATING_GOLDEN := $(GATING_BUILD)/golden_rtl
GATING_SCRATCH := $(GATING_BUILD)/scratch_rtl
GATING_SLICE_FILES := fdc_slice.sv fdc_slice_*.sv fdc_sram_2p.sv fdc_sram_1p.sv fdc_clock_gate.sv fdc_sync.sv \
  fdc_reset_sync.sv
GATING_RUN = scripts/gating_equiv.sh --golden $(GATING_GOLDEN) --budget $(GATING_BUDGET)
GATING_SLICE = $(GATING_RUN) --top fdc_slice --files "$(GATING_SLICE_FILES)"
GATING_TOP = $(GATING_RUN) --top fdc_top --files "*.sv" --blackbox fdc_slice

.PHONY: gating-golden equiv-gating equiv-gating-slice equiv-gating-top equiv-gating-scratch equiv-gating-case

gating-golden:
	rm -rf $(GATING_GOLDEN) && mkdir -p $(GATING_GOLDEN)
	git archive $(GATING_BASE) rtl | tar -x -C $(GATING_GOLDEN) --strip-components 1

equiv-gating: equiv-gating-slice equiv-gating-top

equiv-gating-slice: gating-golden | lib
	$(GATING_SLICE) --gated $(GATING_RTL) --work $(GATING_BUILD)/slice

equiv-gating-top: gating-golden | lib
	$(GATING_TOP) --gated $(GATING_RTL) --work $(GATING_BUILD)/top

# The main line RTL with a few groups gated by hand, for the method alone
$(GATING_SCRATCH): tests/gating/scratch_gates.patch gating-golden
	rm -rf $@ && cp -r $(GATING_GOLDEN) $@
	patch -s -p1 -d $@ < tests/gating/scratch_gates.patch

equiv-gating-scratch: $(GATING_SCRATCH) | lib
	$(GATING_SLICE) --gated $(GATING_SCRATCH) --work $(GATING_BUILD)/scratch_slice
	$(GATING_TOP) --gated $(GATING_SCRATCH) --work $(GATING_BUILD)/scratch_top

# A run queue gate that misses the second write port must end in exit 1
# (not equal), and not in 2 (no answer) or a refusal.
equiv-gating-case: gating-golden | lib
	$(GATING_TOP) --gated $(GATING_RTL) --case tests/gating/wrong_enable.patch \
	  --work $(GATING_BUILD)/case_top; test $$? -eq 1
