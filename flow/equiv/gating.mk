# CLOCK GATES READ AS LOAD ENABLES
# The gated RTL is proved against the release 1.1 RTL of the main line, with
# every clock gate read as the load enable of the flops below it. The golden
# RTL takes the reset crossing mends of the top (tests/gating/golden_mends.patch),
# written against the release 1.1 sources, since those change the function.
EQUIV_GATES_BUILD := $(BUILD)/equiv_gates
EQUIV_GATES_BASE ?= 539448b
EQUIV_GATES_RTL ?= $(RTL_DIR)
EQUIV_GATES_BUDGET ?= 1800
EQUIV_GATES_GOLDEN := $(EQUIV_GATES_BUILD)/golden_rtl
EQUIV_GATES_SCRATCH := $(EQUIV_GATES_BUILD)/scratch_rtl
EQUIV_GATES_SLICE_FILES := fdc_slice.sv fdc_slice_*.sv fdc_sram_2p.sv fdc_sram_1p.sv fdc_clock_gate.sv fdc_sync.sv \
  fdc_reset_sync.sv
EQUIV_GATES_RUN = scripts/gating_equiv.sh --golden $(EQUIV_GATES_GOLDEN) --budget $(EQUIV_GATES_BUDGET)
EQUIV_GATES_SLICE = $(EQUIV_GATES_RUN) --top fdc_slice --files "$(EQUIV_GATES_SLICE_FILES)"
EQUIV_GATES_TOP = $(EQUIV_GATES_RUN) --top fdc_top --files "*.sv" --blackbox fdc_slice
EQUIV_GATES_FLAT = $(EQUIV_GATES_RUN) --top fdc_slice_flat_view --files "fdc_slice_flat.sv fdc_clock_gate.sv" \
  --view flow/equiv/fdc_slice_flat_view.sv --hold scan_en --engine pdr

.PHONY: gating-golden equiv-gating equiv-gating-slice equiv-gating-top equiv-gating-scratch equiv-gating-case \
  equiv-gating-flat equiv-gating-flat-case

gating-golden:
	rm -rf $(EQUIV_GATES_GOLDEN) && mkdir -p $(EQUIV_GATES_GOLDEN)
	git archive $(EQUIV_GATES_BASE) rtl | tar -x -C $(EQUIV_GATES_GOLDEN) --strip-components 1
	patch -s -p2 -d $(EQUIV_GATES_GOLDEN) < tests/gating/golden_mends.patch

equiv-gating: equiv-gating-slice equiv-gating-top

equiv-gating-slice: gating-golden | lib
	$(EQUIV_GATES_SLICE) --gated $(EQUIV_GATES_RTL) --work $(EQUIV_GATES_BUILD)/slice

equiv-gating-top: gating-golden | lib
	$(EQUIV_GATES_TOP) --gated $(EQUIV_GATES_RTL) --work $(EQUIV_GATES_BUILD)/top

# The flat-field unit alone, whose four stage gates the partition proof does
# not decide. Its stage 4 fields are compared only behind p4_valid.
equiv-gating-flat: gating-golden | lib
	$(EQUIV_GATES_FLAT) --gated $(EQUIV_GATES_RTL) --work $(EQUIV_GATES_BUILD)/flat

# The main line RTL with a few groups gated by hand, for the method alone
$(EQUIV_GATES_SCRATCH): tests/gating/scratch_gates.patch gating-golden
	rm -rf $@ && cp -r $(EQUIV_GATES_GOLDEN) $@
	patch -s -p1 -d $@ < tests/gating/scratch_gates.patch

equiv-gating-scratch: $(EQUIV_GATES_SCRATCH) | lib
	$(EQUIV_GATES_SLICE) --gated $(EQUIV_GATES_SCRATCH) --work $(EQUIV_GATES_BUILD)/scratch_slice
	$(EQUIV_GATES_TOP) --gated $(EQUIV_GATES_SCRATCH) --work $(EQUIV_GATES_BUILD)/scratch_top

# A run queue gate that misses the second write port must end in exit 1
# (not equal), and not in 2 (no answer) or a refusal.
equiv-gating-case: gating-golden | lib
	$(EQUIV_GATES_TOP) --gated $(EQUIV_GATES_RTL) --case tests/gating/wrong_enable.patch \
	  --work $(EQUIV_GATES_BUILD)/case_top; test $$? -eq 1

# Stage 3 of the flat-field unit loading one cycle early must end in exit 1
equiv-gating-flat-case: gating-golden | lib
	$(EQUIV_GATES_FLAT) --gated $(EQUIV_GATES_RTL) --case tests/gating/flat_wrong_enable.patch \
	  --work $(EQUIV_GATES_BUILD)/case_flat; test $$? -eq 1
