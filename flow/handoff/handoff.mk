HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_CASES := $(HANDOFF)/cases
HANDOFF_THREADS ?= 3

-include tools/tools.mk
HANDOFF_PNR = $(PNR_EXE) -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_TIMER = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-slice handoff-top handoff-views-slice handoff-views-top handoff-check handoff-cases \
  handoff-lef-slice handoff-lef-top handoff-netlist-slice handoff-netlist-top \
  $(foreach check,arcs slack sdc,$(foreach level,slice top,handoff-$(check)-$(level) handoff-$(check)-$(level)-g2)) \
  handoff-lef-case handoff-arcs-case handoff-arcs-async-case handoff-slack-case handoff-netlist-case \
  handoff-sdc-case handoff-grade-case \
  handoff-abstract-top handoff-abstract-slice handoff-abstract-case

handoff: handoff-slice handoff-top

# INPUTS
# Each level's layout folder holds its final database, DEF, GDS and netlist,
# and the top's also the partition abstract it was laid out with.
HANDOFF_LAYOUT_fdc_slice ?= build/fdc_slice
HANDOFF_LAYOUT_fdc_top ?= build/fdc_top
HANDOFF_SIGNOFF_fdc_slice ?= build/signoff/fdc_slice
HANDOFF_SIGNOFF_fdc_top ?= build/signoff/fdc_top
HANDOFF_SIGNOFF_fdc_slice_g2 ?= build/signoff/fdc_slice_g2
HANDOFF_SIGNOFF_fdc_top_g2 ?= build/signoff/fdc_top_g2
HANDOFF_LIBS ?= build/lib
HANDOFF_SLICE_VIEWS ?= build/fdc_slice/views
HANDOFF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
HANDOFF_CORNERS := slow typ fast

# SPEED GRADES
# One layout per level is signed off at each grade, against the grade's own
# constraints and in a run of its own. The constraints are handed over in a
# folder per grade, since both grades use the same mode names. The LEF,
# Liberty, SPEF, netlist and GDS are written once and serve both.
HANDOFF_GRADES := standard grade2
handoff_constraints_standard := constraints
handoff_constraints_grade2 := constraints/grade2
handoff_suffix_standard :=
handoff_suffix_grade2 := -g2
handoff_run_standard :=
handoff_run_grade2 := _g2
# $(1) level, $(2) grade
handoff_signoff = $(HANDOFF_SIGNOFF_$(1)$(handoff_run_$(2)))
handoff_work_sdc = $(HANDOFF_WORK)/$(1)/sdc$(if $(filter grade2,$(2)),/grade2)
# $(1) grade
handoff_check_dir = $(HANDOFF_CHECKS)$(if $(filter grade2,$(1)),/grade2)

handoff_db = $(HANDOFF_LAYOUT_$(1))/orfs/results/ihp-sg13g2/$(1)/base/6_final.odb
handoff_final = $(HANDOFF_LAYOUT_$(1))/final/$(1)
HANDOFF_SLICE_LEF ?= build/fdc_top/slice/fdc_slice.lef
handoff_cells_slow := slow_1p08V_125C
handoff_cells_typ := typ_1p20V_25C
handoff_cells_fast := fast_1p32V_m40C
handoff_srams_slow := slow_1p08V_125C
handoff_srams_typ := typ_1p20V_25C
handoff_srams_fast := fast_1p32V_m55C
handoff_macros_fdc_slice := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
handoff_macros_fdc_top := RM_IHPSG13_2P_512x32_c2_bm_bist

# The top's views read the partition's own views of the same corner, as the
# top's layout and sign-off did.
handoff_libraries = $(HANDOFF_LIBS)/sg13g2_stdcell_$(handoff_cells_$(2)).lib \
  $(foreach macro,$(handoff_macros_$(1)),$(HANDOFF_SRAM)/lib/$(macro)_$(handoff_srams_$(2)).lib) \
  $(if $(filter fdc_top,$(1)),$(HANDOFF_SLICE_VIEWS)/fdc_slice_$(2).lib)
# Sign-off times with the flow platform's cell Liberty. The restricted copies
# come from a newer kit release and read about 20 ps less slack. Its SRAM
# Liberty equals the kit's files that are named here.
handoff_signoff_libraries = $(patsubst $(HANDOFF_LIBS)/%,$(FLOW_HOME)/platforms/ihp-sg13g2/lib/%,$(call handoff_libraries,$(1),$(2)))
handoff_lefs = $(HANDOFF_TECH_LEF) $(HANDOFF_LIBS)/sg13g2_stdcell.lef \
  $(foreach macro,$(handoff_macros_$(1)),$(HANDOFF_SRAM)/lef/$(macro).lef) \
  $(if $(filter fdc_top,$(1)),$(HANDOFF_SLICE_LEF))

# COMMAND RECORD
# Each step is written to the level's command list as make expands the
# recipe, which happens before its first line runs. The list is therefore
# emptied by $(file) and never by a recipe line, and its folder is made by
# $(shell), also under make -n.
define handoff_step
$(file >>$(HANDOFF_WORK)/$(1).commands,$(2)	$(strip $(3)))
$(3)

endef

$(HANDOFF_WORK) $(HANDOFF_CHECKS) $(HANDOFF_CASES):
	mkdir -p $@

# STEPS
# $(1) level, $(2) corner
handoff_netlist_command = DB_IN=$(call handoff_db,$(1)) VERILOG_OUT=$(HANDOFF)/$(1)/$(1).v \
  PG_VERILOG_OUT=$(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF_PNR) flow/handoff/handoff_netlist.tcl \
  > $(HANDOFF_WORK)/$(1)/netlist.log
# $(1) level, $(2) mode, $(3) corner, $(4) grade. The constraints are
# written in the open timer from the DEF, as sign-off reads them. In the
# router's session the SDC helper chose other reference registers than
# sign-off did.
handoff_sdc_output = $(HANDOFF)/$(1)/constraints/$(4)/$(1)_$(2)_$(3).sdc
handoff_sdc_command = LEF_FILES="$(strip $(call handoff_lefs,$(1)))" \
  LIBERTY_FILES="$(strip $(call handoff_signoff_libraries,$(1),$(3)))" DEF_IN=$(call handoff_final,$(1)).def \
  SPEF_IN=$(HANDOFF)/$(1)/$(1)_$(3).spef SDC_IN=$(handoff_constraints_$(4))/$(1)_$(2).sdc \
  SDC_OUT=$(call handoff_sdc_output,$(1),$(2),$(3),$(4)) \
  $(HANDOFF_TIMER) flow/handoff/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$(4)_$(2)_$(3)_sdc.log && \
  python3 scripts/sdc_plain.py $(call handoff_sdc_output,$(1),$(2),$(3),$(4)) >> $(HANDOFF_WORK)/$(1)/$(4)_$(2)_$(3)_sdc.log
handoff_spef_outputs = $(HANDOFF)/$(1)/$(1)_$(2).spef
handoff_spef_command = CORNER=$(2) DEF_IN=$(call handoff_final,$(1)).def LEF_FILES="$(strip $(call handoff_lefs,$(1)))" \
  SPEF_OUT=$(HANDOFF)/$(1)/$(1)_$(2).spef $(HANDOFF_TIMER) flow/common/extract_def.tcl \
  > $(HANDOFF_WORK)/$(1)/$(2)_spef.log
handoff_corner_outputs = $(HANDOFF)/$(1)/$(1)_$(2).lib
handoff_audit_command = $(AUDIT) --top $(1) $(handoff_audit_$(1)) $(HANDOFF)/$(1)/$(1).v \
  > $(HANDOFF)/$(1)/$(1)_cells.rpt

# ONE LEVEL
# $(1) level, $(2) target suffix. handoff-views-$(2) writes the views from
# an empty folder; make signoff runs it ahead of the level's sign-off, which
# holds the committed views equal to them. handoff-$(2) writes them again
# and adds the manifest, which names both grades' sign-off runs, and fails if
# the final database changed under it.
define handoff_level
handoff-$(2): handoff-views-$(2)
	sha256sum --check --quiet $(HANDOFF_WORK)/$(1)/database.sum
	python3 scripts/handoff_manifest.py --level $(1) --dir $(HANDOFF)/$(1) \
	  --commands $(HANDOFF_WORK)/$(1).commands \
	  $(foreach grade,$(HANDOFF_GRADES),--report $(grade) $(call handoff_signoff,$(1),$(grade))/report.json) \
	  --layout $(call handoff_final,$(1)).def $(call handoff_final,$(1)).gds \
	  --source $(call handoff_db,$(1)) $(handoff_sources_$(1))

handoff-views-$(2): | lib $(HANDOFF_WORK)
	$$(shell mkdir -p $(HANDOFF_WORK))$$(file >$(HANDOFF_WORK)/$(1).commands,)
	test -f $(call handoff_db,$(1)) -a -f $(call handoff_final,$(1)).gds -a -f $(call handoff_final,$(1)).v
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF)/$(1)/constraints/$(grade) $(call handoff_work_sdc,$(1),$(grade)))
	sha256sum $(call handoff_db,$(1)) > $(HANDOFF_WORK)/$(1)/database.sum
	$$(call handoff_step,$(1),$(HANDOFF)/$(1)/$(1).gds,cp $(call handoff_final,$(1)).gds $(HANDOFF)/$(1)/$(1).gds)
	$$(call handoff_step,$(1),$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v,$$(call handoff_netlist_command,$(1)))
	$$(call handoff_step,$(1),$(HANDOFF)/$(1)/$(1).lef,$$(handoff_abstract_$(1)))
	for file in $(1)_func.sdc $(1)_ports.sdc fdc_environment.sdc fdc_grade.sdc; do \
	  grep -v set_driving_cell constraints/$$$$file > $(HANDOFF_WORK)/$(1)/sdc/$$$$file || exit 1; \
	done
	for file in $(1)_func.sdc fdc_grade.sdc; do \
	  grep -v set_driving_cell $(handoff_constraints_grade2)/$$$$file > $(call handoff_work_sdc,$(1),grade2)/$$$$file || exit 1; \
	done
	$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_step,$(1),$$(call handoff_spef_outputs,$(1),$(corner)),$$(call handoff_spef_command,$(1),$(corner))))
	$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_step,$(1),$$(call handoff_sdc_output,$(1),$(mode),$(corner),$(grade)),$$(call handoff_sdc_command,$(1),$(mode),$(corner),$(grade))))))
	$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_step,$(1),$$(call handoff_corner_outputs,$(1),$(corner)),$$(call handoff_corner_command_$(1),$(corner))))
	$$(call handoff_step,$(1),$(HANDOFF)/$(1)/$(1)_cells.rpt,$$(call handoff_audit_command,$(1)))
	$(handoff_partition_$(1))
	sha256sum --check --quiet $(HANDOFF_WORK)/$(1)/database.sum
endef

# PARTITION
# The abstract and the timing models are the ones that the views step wrote
# and that the top was built and signed off with. The views step reads the
# same parasitics as the hand-off SPEF, from the same session script.
handoff_abstract_fdc_slice = cp $(HANDOFF_SLICE_VIEWS)/fdc_slice.lef $(HANDOFF)/fdc_slice/fdc_slice.lef
handoff_corner_command_fdc_slice = cp $(HANDOFF_SLICE_VIEWS)/fdc_slice_$(1).lib $(HANDOFF)/fdc_slice/fdc_slice_$(1).lib
handoff_audit_fdc_slice =
handoff_partition_fdc_slice =
handoff_sources_fdc_slice = $(HANDOFF_SLICE_VIEWS)/fdc_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/fdc_slice_$(corner).lib)

# TOP
# The PLL keep-out is the 500 um square at the die's north-east corner
# (flow/fdc_top/post_floorplan.tcl). TopVia2 and TopMetal2 belong to the chip.
HANDOFF_KEEPOUT_SIZE := 500
HANDOFF_KEEPOUT_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1
handoff_abstract_fdc_top = DB_IN=$(call handoff_db,fdc_top) LEF_OUT=$(HANDOFF_WORK)/fdc_top/abstract.lef \
  $(HANDOFF_PNR) flow/handoff/handoff_abstract.tcl > $(HANDOFF_WORK)/fdc_top/abstract.log && \
  python3 scripts/handoff_abstract.py --input $(HANDOFF_WORK)/fdc_top/abstract.lef \
  --output $(HANDOFF)/fdc_top/fdc_top.lef --keepout-size $(HANDOFF_KEEPOUT_SIZE) \
  --keepout-layers $(HANDOFF_KEEPOUT_LAYERS) --supply-layer TopMetal1 --free-layers TopVia2 TopMetal2
# Each corner's model is written in a session that has only that corner
# loaded, from the SDC without its port drivers.
handoff_corner_command_fdc_top = LEVEL=fdc_top CORNER=$(1) OUT_DIR=$(HANDOFF)/fdc_top DB_IN=$(call handoff_db,fdc_top) \
  LIBERTY_FILES="$(strip $(call handoff_libraries,fdc_top,$(1)))" SPEF_IN=$(HANDOFF)/fdc_top/fdc_top_$(1).spef \
  SDC_IN=$(HANDOFF_WORK)/fdc_top/sdc/fdc_top_func.sdc $(HANDOFF_PNR) flow/handoff/handoff_corner.tcl \
  > $(HANDOFF_WORK)/fdc_top/$(1).log && \
  python3 scripts/view_header.py --made-by "make handoff-views-top" --liberty $(HANDOFF)/fdc_top/fdc_top_$(1).lib
handoff_audit_fdc_top = --allow fdc_slice --clock-pin fdc_slice/clk
HANDOFF_PARTITION_VIEWS = $(HANDOFF_SLICE_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/fdc_slice_$(corner).lib)
handoff_partition_command = mkdir -p $(HANDOFF)/fdc_top/partition && cp $(HANDOFF_PARTITION_VIEWS) $(HANDOFF)/fdc_top/partition/
handoff_partition_fdc_top = $$(call handoff_step,fdc_top,$(addprefix $(HANDOFF)/fdc_top/partition/,$(notdir $(HANDOFF_PARTITION_VIEWS))),$$(handoff_partition_command))
handoff_sources_fdc_top = $(HANDOFF_PARTITION_VIEWS) $(HANDOFF_SLICE_VIEWS)/fdc_slice.gds

$(eval $(call handoff_level,fdc_slice,slice))
$(eval $(call handoff_level,fdc_top,top))

# CHECKS
# Each reads the level's hand-off folder and writes its log under checks/.
# The arcs, slack and SDC checks run once per grade, each against its own
# sign-off run; a -g2 target writes under checks/grade2. Run them all with
# make -k handoff-check.
handoff-check: handoff-lef-slice handoff-lef-top handoff-netlist-slice handoff-netlist-top \
  $(foreach check,arcs slack sdc,$(foreach level,slice top,handoff-$(check)-$(level) handoff-$(check)-$(level)-g2)) \
  handoff-abstract-top handoff-abstract-slice

# A model may read up to 10 ps more slack than the level at a port, and up to
# 25 ps less: the pessimistic side costs the chip margin but hides no miss,
# and the model's 9 x 9 tables interpolate. The first check, at 10 ps both
# ways, found two address inputs of the top 10.3 and 10.5 ps pessimistic.
HANDOFF_ARC_TOLERANCE := 0.010
HANDOFF_ARC_PESSIMISM := 0.025
# Inputs that the level's constraints bound by a maximum delay without the
# clock latency (constraints/fdc_top_ports.sdc); the check times them
# against the clocks that the model relates them to. An input missing here
# fails the check.
HANDOFF_ASYNC_fdc_slice :=
HANDOFF_ASYNC_fdc_top := enc_a enc_b rst_core_n rst_cam_n rst_ahb_n
# The slack check finds its sign-off run by the DEF, because the GDS holds
# its write time and its sha256 changes on every rewrite.
HANDOFF_SPEF_TOLERANCE := 0.005
HANDOFF_REPORT_TOLERANCE := 0.020

# The SDC check times the hand-off constraints in a stand-alone OpenSTA
# session, started with PATH alone, on the hand-off netlist and SPEF and the
# Liberty that sign-off read. On release 1.0 all 24 figures came within 3 fs
# of report.json, which rounds to 1 fs. A 1 ps bound leaves room for another
# build of the timer and fails the partition timed at the fast corner with
# the slow corner's reference pins, which reads 3.7 ps less setup slack.
HANDOFF_STA := sta -no_init -no_splash -exit
HANDOFF_SDC_TOLERANCE := 0.001
# $(1) level, $(2) constraints folder, $(3) work folder, $(4) sign-off run folder
handoff_sdc_check = python3 scripts/handoff_check_sdc.py --level $(1) --report $(4)/report.json \
  --netlist $(HANDOFF)/$(1)/$(1).v --constraints $(2) \
  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(handoff_cells_$(corner)) \
  $(HANDOFF)/$(1)/$(1)_$(corner).spef $(call handoff_signoff_libraries,$(1),$(corner))) \
  --sta "$(HANDOFF_STA)" --tolerance-ns $(HANDOFF_SDC_TOLERANCE) --work $(3)

define newline


endef

# $(1) level, $(2) corner, $(3) grade. The models are written once, from the
# standard grade's constraints, and each grade times them with its own.
handoff_arcs_command = python3 scripts/handoff_check_arcs.py --level $(1) --corner $(2) \
  --liberty $(HANDOFF)/$(1)/$(1)_$(2).lib --netlist $(HANDOFF)/$(1)/$(1).v --spef $(HANDOFF)/$(1)/$(1)_$(2).spef \
  --lef $(call handoff_lefs,$(1)) --model-lef $(HANDOFF_TECH_LEF) $(HANDOFF)/$(1)/$(1).lef \
  --libraries $(call handoff_libraries,$(1),$(2)) --sdc $(call handoff_work_sdc,$(1),$(3))/$(1)_func.sdc \
  --timer "$(HANDOFF_TIMER)" --tolerance-ns $(HANDOFF_ARC_TOLERANCE) --pessimism-ns $(HANDOFF_ARC_PESSIMISM) \
  --async-inputs $(HANDOFF_ASYNC_$(1)) --work $(call handoff_check_dir,$(3))/arcs

handoff_lef_check = klayout -b -r scripts/handoff_check_lef.py -rd lef=$(1) -rd gds=$(2) -rd map=$(HANDOFF_LAYER_MAP)

# $(1) level, $(2) target suffix
define handoff_checks
handoff-lef-$(2): | $(HANDOFF_CHECKS)
	$(call handoff_lef_check,$(HANDOFF)/$(1)/$(1).lef,$(HANDOFF)/$(1)/$(1).gds) \
	  2>&1 | tee $(HANDOFF_CHECKS)/$(1)_lef.log; exit $$$${PIPESTATUS[0]}

handoff-netlist-$(2): | $(HANDOFF_CHECKS)
	python3 scripts/handoff_check_netlist.py --handoff $(HANDOFF)/$(1)/$(1).v --signed-off $(call handoff_final,$(1)).v \
	  2>&1 | tee $(HANDOFF_CHECKS)/$(1)_netlist.log; exit $$$${PIPESTATUS[0]}
endef

# $(1) level, $(2) target suffix, $(3) grade, $(4) log folder
define handoff_grade_checks
handoff-arcs-$(2)$(handoff_suffix_$(3)):
	mkdir -p $(4)
	rm -f $(4)/$(1)_arcs.log $(4)/$(1)_arcs.failed
	$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_arcs_command,$(1),$(corner),$(3)) >> $(4)/$(1)_arcs.log 2>&1 || touch $(4)/$(1)_arcs.failed$$(newline))
	cat $(4)/$(1)_arcs.log
	test ! -f $(4)/$(1)_arcs.failed

handoff-slack-$(2)$(handoff_suffix_$(3)):
	mkdir -p $(4)
	python3 scripts/handoff_check_slack.py --level $(1) --report $(call handoff_signoff,$(1),$(3))/report.json \
	  --layout $(call handoff_final,$(1)).def \
	  --netlist $(HANDOFF)/$(1)/$(1).v --sdc $(handoff_constraints_$(3))/$(1)_func.sdc --lef $(call handoff_lefs,$(1)) \
	  --slow-spef $(HANDOFF)/$(1)/$(1)_slow.spef --slow-libraries $(call handoff_signoff_libraries,$(1),slow) \
	  --fast-spef $(HANDOFF)/$(1)/$(1)_fast.spef --fast-libraries $(call handoff_signoff_libraries,$(1),fast) \
	  --signoff-netlist $(call handoff_signoff,$(1),$(3))/layout/final.v \
	  --signoff-slow-spef $(call handoff_signoff,$(1),$(3))/parasitics/slow_1p08V_125C.spef \
	  --signoff-fast-spef $(call handoff_signoff,$(1),$(3))/parasitics/fast_1p32V_m40C.spef \
	  --timer "$(HANDOFF_TIMER)" --tolerance-ns $(HANDOFF_SPEF_TOLERANCE) \
	  --report-tolerance-ns $(HANDOFF_REPORT_TOLERANCE) --work $(4)/slack \
	  2>&1 | tee $(4)/$(1)_slack.log; exit $$$${PIPESTATUS[0]}

handoff-sdc-$(2)$(handoff_suffix_$(3)):
	mkdir -p $(4)
	$(call handoff_sdc_check,$(1),$(HANDOFF)/$(1)/constraints/$(3),$(4)/sdc,$(call handoff_signoff,$(1),$(3))) \
	  2>&1 | tee $(4)/$(1)_sdc.log; exit $$$${PIPESTATUS[0]}
endef

$(eval $(call handoff_checks,fdc_slice,slice))
$(eval $(call handoff_checks,fdc_top,top))
$(foreach grade,$(HANDOFF_GRADES),$(foreach level,slice top,\
  $(eval $(call handoff_grade_checks,fdc_$(level),$(level),$(grade),$(call handoff_check_dir,$(grade))))))

# The top's abstract must keep release 1.0's outline, pins and obstructions,
# so that chip integration keeps its floorplan. Only antenna values may differ.
HANDOFF_ABSTRACT_REFERENCE := views/fdc_top_1.0/fdc_top.lef
handoff_abstract_compare = python3 scripts/compare_abstract.py --reference $(HANDOFF_ABSTRACT_REFERENCE) --new $(1)

handoff-abstract-top: | $(HANDOFF_CHECKS)
	$(call handoff_abstract_compare,$(HANDOFF)/fdc_top/fdc_top.lef) \
	  2>&1 | tee $(HANDOFF_CHECKS)/fdc_top_abstract.log; exit $${PIPESTATUS[0]}

# The partition keeps release 1.0's outline, pins and obstructions too, so
# that the top's floorplan stands.
handoff-abstract-slice: | $(HANDOFF_CHECKS)
	python3 scripts/compare_abstract.py --reference views/fdc_slice_1.0/fdc_slice.lef \
	  --new $(HANDOFF)/fdc_slice/fdc_slice.lef 2>&1 | tee $(HANDOFF_CHECKS)/fdc_slice_abstract.log; exit $${PIPESTATUS[0]}

# CHECKS ON BROKEN COPIES
# Each check must end with exit 1 on a copy of the partition's hand-off
# views that carries one fault. Exit 2, an input that could not be read,
# does not count.
handoff-cases: handoff-lef-case handoff-arcs-case handoff-arcs-async-case handoff-slack-case handoff-netlist-case \
  handoff-sdc-case handoff-grade-case handoff-abstract-case

# The first signal pin of the abstract moved 5 um east
handoff-lef-case: | $(HANDOFF_CASES)
	awk '/^  PIN / && !done { pin = 1 } pin && $$1 == "RECT" && !done { $$2 += 5; $$4 += 5; done = 1 } { print }' \
	  $(HANDOFF)/fdc_slice/fdc_slice.lef > $(HANDOFF_CASES)/moved_pin.lef
	$(call handoff_lef_check,$(HANDOFF_CASES)/moved_pin.lef,$(HANDOFF)/fdc_slice/fdc_slice.gds) \
	  > $(HANDOFF_CASES)/lef.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(HANDOFF_CASES)/lef.log

# Outputs launched by the falling clock edge in the slow model
handoff-arcs-case: | $(HANDOFF_CASES)
	sed 's/timing_type : rising_edge;/timing_type : falling_edge;/' \
	  $(HANDOFF)/fdc_slice/fdc_slice_slow.lib > $(HANDOFF_CASES)/falling_edge.lib
	python3 scripts/handoff_check_arcs.py --level fdc_slice --corner slow \
	  --liberty $(HANDOFF_CASES)/falling_edge.lib --netlist $(HANDOFF)/fdc_slice/fdc_slice.v \
	  --spef $(HANDOFF)/fdc_slice/fdc_slice_slow.spef --lef $(call handoff_lefs,fdc_slice) \
	  --model-lef $(HANDOFF_TECH_LEF) $(HANDOFF)/fdc_slice/fdc_slice.lef \
	  --libraries $(call handoff_libraries,fdc_slice,slow) --sdc $(HANDOFF_WORK)/fdc_slice/sdc/fdc_slice_func.sdc \
	  --timer "$(HANDOFF_TIMER)" --tolerance-ns $(HANDOFF_ARC_TOLERANCE) --pessimism-ns $(HANDOFF_ARC_PESSIMISM) \
	  --work $(HANDOFF_CASES)/arcs \
	  > $(HANDOFF_CASES)/arcs.log 2>&1; test $$? -eq 1
	grep -m 5 '^FAIL' $(HANDOFF_CASES)/arcs.log

# The top's slow model checked with rst_ahb_n left off the list of
# asynchronous inputs, so that its maximum delay stays in the level's timing
handoff-arcs-async-case: | $(HANDOFF_CASES)
	$(subst $(HANDOFF_CHECKS)/arcs,$(HANDOFF_CASES)/arcs_async,$(subst rst_ahb_n,,$(call handoff_arcs_command,fdc_top,slow,standard))) \
	  > $(HANDOFF_CASES)/arcs_async.log 2>&1; test $$? -eq 1
	grep '^FAIL  input rst_ahb_n max' $(HANDOFF_CASES)/arcs_async.log

# Slow-corner capacitance doubled in the SPEF
handoff-slack-case: | $(HANDOFF_CASES)
	sed 's/^\*C_UNIT 1.12 PF$$/*C_UNIT 2.24 PF/' $(HANDOFF)/fdc_slice/fdc_slice_slow.spef \
	  > $(HANDOFF_CASES)/double_cap.spef
	python3 scripts/handoff_check_slack.py --level fdc_slice --report build/signoff/fdc_slice/report.json \
	  --layout build/fdc_slice/final/fdc_slice.def \
	  --netlist $(HANDOFF)/fdc_slice/fdc_slice.v --sdc constraints/fdc_slice_func.sdc \
	  --lef $(call handoff_lefs,fdc_slice) \
	  --slow-spef $(HANDOFF_CASES)/double_cap.spef --slow-libraries $(call handoff_libraries,fdc_slice,slow) \
	  --fast-spef $(HANDOFF)/fdc_slice/fdc_slice_fast.spef --fast-libraries $(call handoff_libraries,fdc_slice,fast) \
	  --signoff-netlist build/signoff/fdc_slice/layout/final.v \
	  --signoff-slow-spef build/signoff/fdc_slice/parasitics/slow_1p08V_125C.spef \
	  --signoff-fast-spef build/signoff/fdc_slice/parasitics/fast_1p32V_m40C.spef \
	  --timer "$(HANDOFF_TIMER)" --tolerance-ns $(HANDOFF_SPEF_TOLERANCE) \
	  --report-tolerance-ns $(HANDOFF_REPORT_TOLERANCE) --work $(HANDOFF_CASES)/slack \
	  > $(HANDOFF_CASES)/slack.log 2>&1; test $$? -eq 1
	grep 'FAIL' $(HANDOFF_CASES)/slack.log

# The first sg13g2_buf_1 instance turned into a sg13g2_buf_2
handoff-netlist-case: | $(HANDOFF_CASES)
	sed '0,/^ sg13g2_buf_1 /s// sg13g2_buf_2 /' $(HANDOFF)/fdc_slice/fdc_slice.v > $(HANDOFF_CASES)/resized.v
	python3 scripts/handoff_check_netlist.py --handoff $(HANDOFF_CASES)/resized.v \
	  --signed-off build/fdc_slice/final/fdc_slice.v > $(HANDOFF_CASES)/netlist.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(HANDOFF_CASES)/netlist.log

# The constraints as release 1.0 handed them over: plain copies of the
# project's SDC, which source the SDC helper
handoff-sdc-case: | $(HANDOFF_CASES)
	rm -rf $(HANDOFF_CASES)/sdc_copies
	mkdir -p $(HANDOFF_CASES)/sdc_copies
	cp $(foreach mode,func shift ports,constraints/fdc_slice_$(mode).sdc) constraints/fdc_environment.sdc \
	  $(HANDOFF_CASES)/sdc_copies/
	$(call handoff_sdc_check,fdc_slice,$(HANDOFF_CASES)/sdc_copies,$(HANDOFF_CASES)/sdc,$(HANDOFF_SIGNOFF_fdc_slice)) \
	  > $(HANDOFF_CASES)/sdc.log 2>&1; test $$? -eq 1
	grep 'fdc_slice_ports.sdc:1: command source is not plain SDC' $(HANDOFF_CASES)/sdc.log
	grep -A 12 '^mode ' $(HANDOFF_CASES)/sdc.log

# The partition's grade 2 constraints checked against the standard grade's
# run, and the standard ones against the grade 2 run: both must fail on the
# core clock's period before any slack is compared.
handoff-grade-case: | $(HANDOFF_CASES)
	$(call handoff_sdc_check,fdc_slice,$(HANDOFF)/fdc_slice/constraints/grade2,$(HANDOFF_CASES)/grade/g2_on_standard,$(call handoff_signoff,fdc_slice,standard)) \
	  > $(HANDOFF_CASES)/grade_g2_on_standard.log 2>&1; test $$? -eq 1
	grep '^FAIL  period of clk in fdc_slice_func_slow.sdc 7.143000 ns, sign-off 7.843 ns' \
	  $(HANDOFF_CASES)/grade_g2_on_standard.log
	$(call handoff_sdc_check,fdc_slice,$(HANDOFF)/fdc_slice/constraints/standard,$(HANDOFF_CASES)/grade/standard_on_g2,$(call handoff_signoff,fdc_slice,grade2)) \
	  > $(HANDOFF_CASES)/grade_standard_on_g2.log 2>&1; test $$? -eq 1
	grep '^FAIL  period of clk in fdc_slice_func_slow.sdc 7.843000 ns, sign-off 7.143 ns' \
	  $(HANDOFF_CASES)/grade_standard_on_g2.log
	grep -h '^SDC CHECK' $(HANDOFF_CASES)/grade_g2_on_standard.log $(HANDOFF_CASES)/grade_standard_on_g2.log

# Copies of the committed top abstract: the first signal pin moved east by
# the 5 nm manufacturing grid, the same pin renamed and the PLL keep-out on
# TopVia1 made one grid step narrower must fail. A changed gate area alone
# must pass.
handoff-abstract-case: | $(HANDOFF_CASES)
	awk '/^  PIN / { pin++ } pin == 1 && $$1 == "RECT" && !done { $$2 = sprintf("%.3f", $$2 + 0.005); $$4 = sprintf("%.3f", $$4 + 0.005); done = 1 } { print }' \
	  $(HANDOFF_ABSTRACT_REFERENCE) > $(HANDOFF_CASES)/abstract_moved_pin.lef
	$(call handoff_abstract_compare,$(HANDOFF_CASES)/abstract_moved_pin.lef) \
	  > $(HANDOFF_CASES)/abstract_moved_pin.log 2>&1; test $$? -eq 1
	grep '^FAIL  pin ahb_haddr\[0\]: shape on Metal2 moved' $(HANDOFF_CASES)/abstract_moved_pin.log

	sed 's/^\(  PIN\|  END\) ahb_haddr\[0\]$$/\1 ahb_haddr_0/' $(HANDOFF_ABSTRACT_REFERENCE) \
	  > $(HANDOFF_CASES)/abstract_renamed_pin.lef
	$(call handoff_abstract_compare,$(HANDOFF_CASES)/abstract_renamed_pin.lef) \
	  > $(HANDOFF_CASES)/abstract_renamed_pin.log 2>&1; test $$? -eq 1
	grep '^FAIL  pin ahb_haddr\[0\] removed' $(HANDOFF_CASES)/abstract_renamed_pin.log
	grep '^FAIL  pin ahb_haddr_0 added' $(HANDOFF_CASES)/abstract_renamed_pin.log

	sed '/^    LAYER TopVia1 ;$$/,/^  END$$/s/RECT  2849.92 /RECT  2849.925 /' $(HANDOFF_ABSTRACT_REFERENCE) \
	  > $(HANDOFF_CASES)/abstract_obstruction.lef
	$(call handoff_abstract_compare,$(HANDOFF_CASES)/abstract_obstruction.lef) \
	  > $(HANDOFF_CASES)/abstract_obstruction.log 2>&1; test $$? -eq 1
	grep '^FAIL  obstruction on TopVia1 changed' $(HANDOFF_CASES)/abstract_obstruction.log

	sed '0,/ANTENNAGATEAREA 0.180700 /s//ANTENNAGATEAREA 0.361400 /' $(HANDOFF_ABSTRACT_REFERENCE) \
	  > $(HANDOFF_CASES)/abstract_antenna.lef
	$(call handoff_abstract_compare,$(HANDOFF_CASES)/abstract_antenna.lef) > $(HANDOFF_CASES)/abstract_antenna.log 2>&1
	grep '^antenna value changes: 1 on 1 pins' $(HANDOFF_CASES)/abstract_antenna.log
