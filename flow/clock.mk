.PHONY: clock-report clock-report-slice clock-report-top clock-report-case

# INPUTS
# The final layouts of both levels, the partition's timing views for the
# top, and the sign-off folders for the comparison
CLOCK_SLICE_FINAL ?= $(BUILD)/fdc_slice/final
CLOCK_TOP_FINAL ?= $(BUILD)/fdc_top/final
CLOCK_SLICE_VIEWS ?= $(BUILD)/fdc_slice/views
CLOCK_SLICE_SIGNOFF ?= $(BUILD)/signoff/fdc_slice
CLOCK_TOP_SIGNOFF ?= $(BUILD)/signoff/fdc_top
CLOCK_LEF_DIR ?= $(LIB_DIR)
CLOCK_RUN ?= make clock-report at $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . || echo -dirty)

# SETTINGS
CLOCK_BUILD := $(BUILD)/clock
CLOCK_JOBS ?= 3
CLOCK_SRAM_ROOT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CLOCK_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(CLOCK_LEF_DIR)/sg13g2_stdcell.lef \
  $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(CLOCK_SRAM_ROOT)/lef/$(sram).lef)

# Cells are timed with the flow platform's Liberty, as in sign-off
CLOCK_REPORT = python3 scripts/clock_report.py --lib-dir $(FLOW_HOME)/platforms/ihp-sg13g2/lib \
  --sram-dir $(CLOCK_SRAM_ROOT)/lib --constraints constraints --jobs $(CLOCK_JOBS) --run "$(CLOCK_RUN)"

# REPORTS
# Tables and JSON in build/clock/LEVEL: clock_tree.txt, clock_tree.json
clock-report: clock-report-slice clock-report-top

clock-report-slice: | lib
	mkdir -p $(CLOCK_BUILD)/fdc_slice
	$(CLOCK_REPORT) --level fdc_slice --design fdc_slice --netlist $(CLOCK_SLICE_FINAL)/fdc_slice.v \
	  --def $(CLOCK_SLICE_FINAL)/fdc_slice.def --lef $(CLOCK_LEFS) --signoff $(CLOCK_SLICE_SIGNOFF) \
	  --out $(CLOCK_BUILD)/fdc_slice 2>&1 | tee $(CLOCK_BUILD)/fdc_slice.log; exit $${PIPESTATUS[0]}

clock-report-top: | lib
	mkdir -p $(CLOCK_BUILD)/fdc_top
	$(CLOCK_REPORT) --level fdc_top --design fdc_top --netlist $(CLOCK_TOP_FINAL)/fdc_top.v \
	  --def $(CLOCK_TOP_FINAL)/fdc_top.def --lef $(CLOCK_LEFS) $(CLOCK_SLICE_VIEWS)/fdc_slice.lef \
	  --partition-views $(CLOCK_SLICE_VIEWS) --signoff $(CLOCK_TOP_SIGNOFF) \
	  --out $(CLOCK_BUILD)/fdc_top 2>&1 | tee $(CLOCK_BUILD)/fdc_top.log; exit $${PIPESTATUS[0]}

# FAILING CASES
# All must fail: a missing partition DEF, and one session whose constraints
# drop the check on one gate's enable and limit the clock slew to 50 ps.
CLOCK_CASE_GATE ?= u_cfg.g_group[0].u_gate.u_cell
CLOCK_CASE_RUN = $(CLOCK_REPORT) --level fdc_slice --design fdc_slice --netlist $(CLOCK_SLICE_FINAL)/fdc_slice.v \
  --lef $(CLOCK_LEFS)

clock-report-case: | lib
	rm -rf $(CLOCK_BUILD)/case && mkdir -p $(CLOCK_BUILD)/case
	! $(CLOCK_CASE_RUN) --def $(CLOCK_BUILD)/case/missing.def --out $(CLOCK_BUILD)/case/def \
	  > $(CLOCK_BUILD)/case/def.log 2>&1
	grep -F 'FAILED: missing input: $(CLOCK_BUILD)/case/missing.def' $(CLOCK_BUILD)/case/def.log
	echo 'set_false_path -to [get_pins {$(CLOCK_CASE_GATE)/GATE}]' > $(CLOCK_BUILD)/case/unchecked.sdc
	echo 'set_max_transition -clock_path 0.05 [all_clocks]' > $(CLOCK_BUILD)/case/slew.sdc
	! $(CLOCK_CASE_RUN) --def $(CLOCK_SLICE_FINAL)/fdc_slice.def --modes func --corners typ \
	  --extra-sdc $(CLOCK_BUILD)/case/unchecked.sdc $(CLOCK_BUILD)/case/slew.sdc \
	  --out $(CLOCK_BUILD)/case/session > $(CLOCK_BUILD)/case/session.log 2>&1
	grep -F 'FAIL  func_typ/gate_setup' $(CLOCK_BUILD)/case/session.log
	grep -F 'FAIL  func_typ/gate_hold' $(CLOCK_BUILD)/case/session.log
	grep -F 'FAIL  func_typ/slew_limit' $(CLOCK_BUILD)/case/session.log
	tail -n 1 $(CLOCK_BUILD)/case/session.log
