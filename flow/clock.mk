.PHONY: clock-report clock-report-slice clock-report-top clock-report-case \
  clock-report-g2 clock-report-slice-g2 clock-report-top-g2

# INPUTS
# The final layouts of both levels, the partition's timing views for the
# top, and the sign-off folders for the comparison
CLOCK_SLICE_FINAL ?= $(BUILD)/fdc_slice/final
CLOCK_TOP_FINAL ?= $(BUILD)/fdc_top/final
CLOCK_SLICE_VIEWS ?= $(BUILD)/fdc_slice/views
CLOCK_SLICE_SIGNOFF ?= $(BUILD)/signoff/fdc_slice
CLOCK_TOP_SIGNOFF ?= $(BUILD)/signoff/fdc_top
CLOCK_SLICE_SIGNOFF_G2 ?= $(BUILD)/signoff/fdc_slice_g2
CLOCK_TOP_SIGNOFF_G2 ?= $(BUILD)/signoff/fdc_top_g2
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
  --sram-dir $(CLOCK_SRAM_ROOT)/lib --jobs $(CLOCK_JOBS) --run "$(CLOCK_RUN)"

# SRAM READ PORTS
# Each SRAM's read port, whose clock pin is set against the registers that
# its DOUT pins feed. A lead bound, as CORNER NS pairs, makes each SRAM
# clock arrive that much ahead of its earliest read register in func mode.
CLOCK_SRAMS_fdc_slice := u_gain.u_macro A u_buf_bf.u_macro B u_buf_df.u_macro B u_buf_tr.u_macro B
CLOCK_SRAMS_fdc_top := u_record_fifo.u_rec_lo.u_macro B u_record_fifo.u_rec_hi.u_macro B
# The clock scripts aim each SRAM 0.8 ns (partition) or 0.9 ns (top) ahead of
# the mean of its read registers at slow. The bound asks for the 0.5 ns that
# the read paths need at grade 2, and keeps the fast corner's lead, which
# widens the SRAM input holds, from going negative. One layout serves both
# grades, so both are held to it.
CLOCK_SRAM_LEAD ?= slow 0.5 fast 0.1
CLOCK_SRAM_LEAD_G2 ?= $(CLOCK_SRAM_LEAD)
clock_sram_options = $(foreach index,$(shell seq 1 2 $(words $(CLOCK_SRAMS_$(1)))),\
  --sram-read $(word $(index),$(CLOCK_SRAMS_$(1))) $(word $(shell echo $$(($(index) + 1))),$(CLOCK_SRAMS_$(1))))
clock_lead_options = $(foreach index,$(shell seq 1 2 $(words $(1))),\
  --sram-lead $(word $(index),$(1)) $(word $(shell echo $$(($(index) + 1))),$(1)))

# REPORTS
# Tables and JSON in build/clock/LEVEL at the standard grade and in
# build/clock/grade2/LEVEL at grade 2: clock_tree.txt, clock_tree.json. The
# grades share the layouts, and each is read with its own constraints and
# compared with its own sign-off run.
# $(1) level, $(2) output folder, $(3) constraints, $(4) sign-off run, $(5) lead bound
clock_report_slice = mkdir -p $(2) && $(CLOCK_REPORT) --level fdc_slice --design fdc_slice \
  --netlist $(CLOCK_SLICE_FINAL)/fdc_slice.v --def $(CLOCK_SLICE_FINAL)/fdc_slice.def --lef $(CLOCK_LEFS) \
  --constraints $(3) --signoff $(4) $(call clock_sram_options,fdc_slice) $(call clock_lead_options,$(5)) \
  --out $(2) 2>&1 | tee $(2).log; exit $${PIPESTATUS[0]}
clock_report_top = mkdir -p $(2) && $(CLOCK_REPORT) --level fdc_top --design fdc_top \
  --netlist $(CLOCK_TOP_FINAL)/fdc_top.v --def $(CLOCK_TOP_FINAL)/fdc_top.def \
  --lef $(CLOCK_LEFS) $(CLOCK_SLICE_VIEWS)/fdc_slice.lef --partition-views $(CLOCK_SLICE_VIEWS) \
  --constraints $(3) --signoff $(4) $(call clock_sram_options,fdc_top) $(call clock_lead_options,$(5)) \
  --out $(2) 2>&1 | tee $(2).log; exit $${PIPESTATUS[0]}

clock-report: clock-report-slice clock-report-top
clock-report-g2: clock-report-slice-g2 clock-report-top-g2

clock-report-slice: | lib
	$(call clock_report_slice,fdc_slice,$(CLOCK_BUILD)/fdc_slice,constraints,$(CLOCK_SLICE_SIGNOFF),$(CLOCK_SRAM_LEAD))

clock-report-top: | lib
	$(call clock_report_top,fdc_top,$(CLOCK_BUILD)/fdc_top,constraints,$(CLOCK_TOP_SIGNOFF),$(CLOCK_SRAM_LEAD))

clock-report-slice-g2: | lib
	$(call clock_report_slice,fdc_slice,$(CLOCK_BUILD)/grade2/fdc_slice,constraints/grade2,\
	  $(CLOCK_SLICE_SIGNOFF_G2),$(CLOCK_SRAM_LEAD_G2))

clock-report-top-g2: | lib
	$(call clock_report_top,fdc_top,$(CLOCK_BUILD)/grade2/fdc_top,constraints/grade2,\
	  $(CLOCK_TOP_SIGNOFF_G2),$(CLOCK_SRAM_LEAD_G2))

# FAILING CASES
# All must fail: a missing partition DEF; one session whose constraints
# drop the check on one gate's enable and limit the clock slew to 50 ps; a
# lead bound of CLOCK_CASE_LEAD at the slow corner, more than a clock script
# aims for; and an SRAM that the partition does not have.
CLOCK_CASE_GATE ?= u_cfg.g_group[0].u_gate.u_cell
CLOCK_CASE_LEAD ?= 2.0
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
	! $(CLOCK_CASE_RUN) --def $(CLOCK_SLICE_FINAL)/fdc_slice.def --modes func --corners slow \
	  $(call clock_sram_options,fdc_slice) --sram-lead slow $(CLOCK_CASE_LEAD) \
	  --out $(CLOCK_BUILD)/case/lead > $(CLOCK_BUILD)/case/lead.log 2>&1
	grep -F 'FAIL  func_slow/sram_lead/u_gain.u_macro' $(CLOCK_BUILD)/case/lead.log
	grep -F 'PASS  func_slow/sram/u_gain.u_macro' $(CLOCK_BUILD)/case/lead.log
	tail -n 1 $(CLOCK_BUILD)/case/lead.log
	! $(CLOCK_CASE_RUN) --def $(CLOCK_SLICE_FINAL)/fdc_slice.def --modes func --corners typ \
	  --sram-read u_gain.u_spare A --out $(CLOCK_BUILD)/case/sram > $(CLOCK_BUILD)/case/sram.log 2>&1
	grep -F 'no SRAM clock pin u_gain.u_spare/A_CLK' $(CLOCK_BUILD)/case/sram.log
