# EQUIVALENCE
# The newest stage database of a level is written out as its netlist and
# proved against the RTL with scan held off and the scan outputs left out.
EQUIV_BUILD := $(BUILD)/ci_checks
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800
EQUIV_RUN = SYNTH_CMD=$(SYNTH_CMD) EQUIV_CMD=$(EQUIV_CMD) PNR_EXE=$(PNR_EXE) EQUIV_THREADS=$(EQUIV_THREADS) \
  tools/equiv_check.sh --budget $(EQUIV_BUDGET)
EQUIV_STAGES := 3_place 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final
equiv_newest_db = $(firstword $(shell ls -t $(wildcard $(foreach stage,$(EQUIV_STAGES),\
  $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/$(stage).odb)) 2>/dev/null))

EQUIV_SLICE = $(EQUIV_RUN) --top fdc_slice --db "$(call equiv_newest_db,fdc_slice)" \
  --stages $(SLICE_SYNTH)/stages --clocks clk --resets rst_n
EQUIV_TOP = $(EQUIV_RUN) --top fdc_top --db "$(call equiv_newest_db,fdc_top)" \
  --stages $(TOP_SYNTH)/stages --blackbox fdc_slice \
  --clocks "clk_core clk_cam clk_ahb" --resets "rst_core_n rst_cam_n rst_ahb_n"

.PHONY: equiv equiv-slice equiv-top equiv-slice-case

equiv: equiv-slice equiv-top

equiv-slice: | lib
	$(EQUIV_SLICE) --work $(EQUIV_BUILD)/equiv_slice -- $(SLICE_RTL)

equiv-top: | lib
	$(EQUIV_TOP) --work $(EQUIV_BUILD)/equiv_top -- $(TOP_RTL)

# An inverted output in a copy of the netlist must end in exit 1 (not
# equivalent), and not in 2 (no answer) or a refusal.
equiv-slice-case: | lib
	$(EQUIV_SLICE) --work $(EQUIV_BUILD)/equiv_slice_case --invert-output lbl_valid -- $(SLICE_RTL); \
	  test $$? -eq 1
