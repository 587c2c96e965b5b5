SHELL := /bin/bash
BUILD ?= build
LIB_DIR ?= $(BUILD)/lib

# SIGN-OFF RESULTS OF BOTH LEVELS
SLICE_SIGNOFF ?= $(BUILD)/fdc_slice_signoff/full
TOP_SIGNOFF ?= $(BUILD)/fdc_top_signoff/full

.PHONY: flat-timing flat-timing-case ir-sum ir-sum-case

# FLAT TIMING
FLAT_BUILD := $(BUILD)/flat
FLAT_STA ?= sta
FLAT_THREADS ?= 4
FLAT_CASE_PERIOD ?= 6.0
FLAT_RUN = python3 scripts/flat_timing.py --lib-dir $(LIB_DIR) \
	--sram-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib --constraints constraints \
	--sta "$(FLAT_STA)" --threads $(FLAT_THREADS)

flat-timing: | $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
	mkdir -p $(FLAT_BUILD)
	$(FLAT_RUN) --top-dir $(TOP_SIGNOFF) --slice-dir $(SLICE_SIGNOFF) --out $(FLAT_BUILD) \
		2>&1 | tee $(FLAT_BUILD)/flat_timing.log; exit $${PIPESTATUS[0]}

# Both runs must fail on the named item: a core clock tightened to FLAT_CASE_PERIOD, and a
# partition whose parasitics are missing.
flat-timing-case: | $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
	rm -rf $(FLAT_BUILD)/case && mkdir -p $(FLAT_BUILD)/case/no_spef/layout
	! $(FLAT_RUN) --top-dir $(TOP_SIGNOFF) --slice-dir $(SLICE_SIGNOFF) --out $(FLAT_BUILD)/case/period \
		--only func_slow_1p08V_125C --period clk_core $(FLAT_CASE_PERIOD) > $(FLAT_BUILD)/case/period.log 2>&1
	grep '^FAIL  func_slow_1p08V_125C/setup/group/clk_core ' $(FLAT_BUILD)/case/period.log
	tail -n 1 $(FLAT_BUILD)/case/period.log
	ln -sf $(abspath $(SLICE_SIGNOFF))/layout/final.v $(FLAT_BUILD)/case/no_spef/layout/final.v
	! $(FLAT_RUN) --top-dir $(TOP_SIGNOFF) --slice-dir $(FLAT_BUILD)/case/no_spef --out $(FLAT_BUILD)/case/spef \
		--only func_slow_1p08V_125C > $(FLAT_BUILD)/case/spef.log 2>&1
	grep '^FAIL  input/slow_1p08V_125C.spef ' $(FLAT_BUILD)/case/spef.log
	tail -n 1 $(FLAT_BUILD)/case/spef.log

# SUMMED IR DROP
IR_SUM_BUILD := $(BUILD)/ir_sum

ir-sum:
	mkdir -p $(IR_SUM_BUILD)
	python3 scripts/ir_sum.py --slice $(SLICE_SIGNOFF) --top $(TOP_SIGNOFF) \
		2>&1 | tee $(IR_SUM_BUILD)/ir_sum.log; exit $${PIPESTATUS[0]}

# The top's copied report has a VDD drop of 3.1%, which must fail the sum.
ir-sum-case:
	mkdir -p $(IR_SUM_BUILD)
	! python3 scripts/ir_sum.py --slice tests/cases/ir_sum_high/fdc_slice --top tests/cases/ir_sum_high/fdc_top \
		> $(IR_SUM_BUILD)/case.log 2>&1
	grep '^FAIL  sum/VDD ' $(IR_SUM_BUILD)/case.log
	tail -n 1 $(IR_SUM_BUILD)/case.log
