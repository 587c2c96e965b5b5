# RELEASE 1.1 ECO OF THE TOP
# Starts from the release 1.0 top, rebuilt from the frozen sources and held
# to the released DEF's checksum, and applies the netlist change of the 1.1
# RTL to it.
ECO_ROOT    := $(TOP_ROOT)
ECO_FLOW    := $(ECO_ROOT)/flow/fdc_top_eco
ECO_TOP     := $(ECO_ROOT)/build/fdc_top_eco
ECO_WORK    := $(ECO_TOP)/work
ECO_STAMPS  := $(ECO_TOP)/stamps
ECO_RESULTS := $(ECO_TOP)/orfs/results/ihp-sg13g2/fdc_top/base
ECO_THREADS ?= $(TOP_THREADS)
ECO_BASE_DEF := $(TOP_BUILD)/final/fdc_top.def
ECO_ORFS = $(TOP_ORFS) WORK_HOME=$(ECO_TOP)/orfs SCAN_CHAIN_FILE=$(ECO_TOP)/scan/chains.txt NUM_CORES=$(ECO_THREADS)
ECO_PNR = $(PNR_EXE) -no_init -exit -threads $(ECO_THREADS)
ECO_LIBS = $(TOP_CELL_LIBS)_slow_1p08V_125C.lib $(TOP_SRAM_LIB)_slow_1p08V_125C.lib $(TOP_SLICE_SLOW)

.PHONY: eco-base eco-target eco-change eco-repair eco-timing eco-finish eco-check-base eco-clean

eco-base: $(ECO_STAMPS)/base.done
eco-target: $(ECO_STAMPS)/target.done
eco-change: $(ECO_STAMPS)/change.done
eco-repair: $(ECO_STAMPS)/repair.done
eco-timing: $(ECO_STAMPS)/timing.done
eco-finish: $(ECO_STAMPS)/finish.done

# BASE
# The released DEF must match its recorded checksum before anything is read.
eco-check-base:
	cd $(ECO_ROOT) && sha256sum --check --strict $(ECO_FLOW)/base.sha256

ECO_BASE_INPUTS = $(ECO_FLOW)/base.sha256 $(ECO_FLOW)/read_base.tcl $(ECO_BASE_DEF) \
  $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BUILD)/scan/chains.txt
ECO_TARGET_INPUTS = $(ECO_FLOW)/target_netlist.tcl $(ECO_ROOT)/flow/common/scan_swap.tcl $(ECO_SYNTH)/fdc_top.v
ECO_CHANGE_INPUTS = $(ECO_FLOW)/netlist_change.tcl $(ECO_ROOT)/tools/layout_top_eco.tcl $(ECO_ROOT)/tools/layout_eco_netlist.tcl
ECO_REPAIR_INPUTS = $(ECO_FLOW)/repair.tcl $(ECO_ROOT)/tools/layout_eco_netlist.tcl
ECO_TIMING_INPUTS = $(TOP_FLOW)/eco.tcl $(ECO_FLOW)/unlock.tcl
ECO_FINISH_INPUTS = $(TOP_FINISH_INPUTS)

$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_SETTINGS) $(ECO_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@echo "threads $(ECO_THREADS)" >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_STAMPS)/base.done: $(ECO_STAMPS)/base.sum $(TOP_STAMPS)/finish.done
	cd $(ECO_ROOT) && sha256sum --check --strict $(ECO_FLOW)/base.sha256
	rm -rf $(ECO_TOP)/orfs
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)
	awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$3 ~ /^sg13g2_sdfrbpq/ { print $$2, $$3 }' $(ECO_BASE_DEF) > $(ECO_WORK)/base_flops.txt
	cp $(TOP_BUILD)/scan/chains.txt $(ECO_WORK)/base_chains.txt
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_base.sdc
	cp $(TOP_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	LEF_FILES="$(TOP_LEFS)" DEF_IN=$(ECO_BASE_DEF) DB_OUT=$(ECO_RESULTS)/5_0_base.odb \
	  $(ECO_PNR) $(ECO_FLOW)/read_base.tcl > $(ECO_WORK)/base.log
	touch $@

# TARGET NETLIST
$(ECO_STAMPS)/target.done: $(ECO_STAMPS)/target.sum $(ECO_STAMPS)/base.done $(ECO_SYNTH)/fdc_top.v
	LEF_FILES="$(TOP_LEFS)" LIB_FILES="$(ECO_LIBS)" SYNTH_NETLIST=$(ECO_SYNTH)/fdc_top.v \
	  SCAN_SWAP_TCL=$(ECO_ROOT)/flow/common/scan_swap.tcl BASE_FLOPS=$(ECO_WORK)/base_flops.txt \
	  BASE_CHAINS=$(ECO_WORK)/base_chains.txt VERILOG_OUT=$(ECO_WORK)/target.v \
	  $(ECO_PNR) $(ECO_FLOW)/target_netlist.tcl > $(ECO_WORK)/target.log
	touch $@

# NETLIST CHANGE, PLACEMENT AND ROUTING
$(ECO_STAMPS)/change.done: $(ECO_STAMPS)/change.sum $(ECO_STAMPS)/target.done
	rm -f $(ECO_RESULTS)/5_1_eco_change.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW)/netlist_change.tcl RUN_LOG_NAME_STEM=5_1_eco_change \
	  ECO_NETLIST_HOOK=$(ECO_ROOT)/tools/layout_eco_netlist.tcl ECO_NETLIST=$(ECO_WORK)/target.v ECO_REPORT=$(ECO_TOP)/reports/change.txt \
	  ECO_LOCKED=$(ECO_WORK)/locked.txt \
	  BASE_CHAINS=$(ECO_WORK)/base_chains.txt
	test -f $(ECO_RESULTS)/5_1_eco_change.odb
	touch $@

# TIMING REPAIR
$(ECO_STAMPS)/repair.done: $(ECO_STAMPS)/repair.sum $(ECO_STAMPS)/change.done
	rm -f $(ECO_RESULTS)/5_2_route_pre_eco.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW)/repair.tcl RUN_LOG_NAME_STEM=5_1_eco_repair \
	  ECO_NETLIST_HOOK=$(ECO_ROOT)/tools/layout_eco_netlist.tcl ECO_LOCKED=$(ECO_WORK)/locked.txt
	test -f $(ECO_RESULTS)/5_2_route_pre_eco.odb
	touch $@

# TIMING ECO
# The release's own timing ECO runs unchanged on the result.
$(ECO_STAMPS)/timing.done: $(ECO_STAMPS)/timing.sum $(ECO_STAMPS)/repair.done
	rm -f $(ECO_RESULTS)/5_2_route.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	test -f $(ECO_RESULTS)/5_2_route.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW)/unlock.tcl RUN_LOG_NAME_STEM=5_2_unlock ECO_LOCKED=$(ECO_WORK)/locked.txt
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	DB_IN=$(ECO_RESULTS)/5_route.odb DEF_OUT=$(ECO_TOP)/routed.def $(ECO_PNR) $(TOP_COMMON)/write_def.tcl
	touch $@

# FINAL DATABASE AND GDS
$(ECO_STAMPS)/finish.done: $(ECO_STAMPS)/finish.sum $(ECO_STAMPS)/timing.done
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO_TOP)/final $(ECO_TOP)/pictures
	DB_IN=$(ECO_RESULTS)/6_final.odb DEF_OUT=$(ECO_TOP)/final/fdc_top.def $(ECO_PNR) $(TOP_COMMON)/write_def.tcl
	DB_IN=$(ECO_RESULTS)/6_final.odb VERILOG_OUT=$(ECO_TOP)/final/fdc_top.v $(ECO_PNR) $(TOP_COMMON)/write_netlist.tcl
	klayout -b -r $(TOP_COMMON)/gds_pins.py -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO_TOP)/final/fdc_top.gds
	DEF_IN=$(ECO_TOP)/final/fdc_top.def IMAGE_OUT=$(ECO_TOP)/pictures/final.png \
	  $(TOP_PICTURE) $(TOP_COMMON)/picture.tcl
	touch $@

eco-clean:
	rm -rf $(ECO_TOP)/orfs $(ECO_STAMPS)

# FOOTPRINT
# Cells added, removed, moved and resized, nets routed again and wire
# length, against the released DEF. The check fails if a released cell
# other than fill moved.
ECO_REPORTS := $(ECO_TOP)/reports
.PHONY: eco-footprint eco-footprint-case eco-frozen-except eco-check-base-case

eco-footprint: $(ECO_STAMPS)/finish.done
	python3 $(ECO_ROOT)/scripts/eco_footprint.py --released $(ECO_BASE_DEF) --eco $(ECO_TOP)/final/fdc_top.def \
	  --report $(ECO_REPORTS)/footprint.txt --removed-list $(ECO_REPORTS)/removed.txt --check

eco-frozen-except: eco-footprint
	python3 $(ECO_ROOT)/scripts/eco_frozen_except.py --removed $(ECO_REPORTS)/removed.txt \
	  --config $(ECO_ROOT)/signoff/fdc_top_eco.toml

# The check must fail on a copy of the ECO's DEF in which one released cell
# sits one site to the east.
eco-footprint-case: $(ECO_STAMPS)/finish.done
	mkdir -p $(ECO_WORK)/cases
	awk 'BEGIN { done = 0 } !done && /^ *- _[0-9]+_ sg13g2_nand2_1 .*PLACED \( [0-9]+ [0-9]+ \)/ { \
	    match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	    sub(/\( [0-9]+ /, "( " (x + 480) " "); done = 1 } { print }' \
	  $(ECO_TOP)/final/fdc_top.def > $(ECO_WORK)/cases/moved.def
	! python3 $(ECO_ROOT)/scripts/eco_footprint.py --released $(ECO_BASE_DEF) --eco $(ECO_WORK)/cases/moved.def \
	  --report $(ECO_WORK)/cases/moved.txt --check

# The base check must refuse a copy of the released DEF with one changed byte.
eco-check-base-case: $(TOP_STAMPS)/finish.done
	mkdir -p $(ECO_WORK)/cases/build/fdc_top/final
	sed '0,/PLACED ( \([0-9]*\)0 /s//PLACED ( \11 /' $(ECO_BASE_DEF) > $(ECO_WORK)/cases/build/fdc_top/final/fdc_top.def
	! cmp -s $(ECO_BASE_DEF) $(ECO_WORK)/cases/build/fdc_top/final/fdc_top.def || (echo "the copy is unchanged"; exit 1)
	! (cd $(ECO_WORK)/cases && sha256sum --check --strict $(ECO_FLOW)/base.sha256)

# PATHS THROUGH THE NEW LOGIC
# Worst setup and hold paths through the new cells, and the run merger's
# close path, at each mode and corner, timed in OpenSTA on the hand-off
# netlist, SPEF and plain SDC with the Liberty that sign-off reads. The
# release 1.0 top is timed the same way from a hand-off folder of its own
# (build/handoff_base), for the close path before the change.
ECO_STA = sta -no_init -no_splash -exit
ECO_BASE_HANDOFF := $(ECO_ROOT)/build/handoff_base
.PHONY: eco-paths eco-base-handoff

eco-base-handoff:
	$(MAKE) --no-print-directory handoff-views-top HANDOFF=$(ECO_BASE_HANDOFF) HANDOFF_LAYOUT_fdc_top=build/fdc_top

eco_paths_run = mkdir -p $(ECO_REPORTS)/paths && \
  LIBERTY_FILES="$(call handoff_signoff_libraries,fdc_top,$(3))" NETLIST=$(1)/fdc_top/fdc_top.v \
  SPEF=$(1)/fdc_top/fdc_top_$(3).spef SDC=$(1)/fdc_top/constraints/fdc_top_$(2)_$(3).sdc \
  NEW_CELLS=$(ECO_REPORTS)/added.txt $(ECO_STA) $(ECO_FLOW)/paths.tcl > $(ECO_REPORTS)/paths/$(4)_$(2)_$(3).txt

eco-paths: eco-footprint
	grep '^added: ' $(ECO_REPORTS)/footprint.txt | awk '{ print $$2 }' > $(ECO_REPORTS)/added.txt
	$(foreach mode,func shift,$(foreach corner,slow typ fast,\
	  $(call eco_paths_run,$(ECO_ROOT)/$(HANDOFF),$(mode),$(corner),eco) && \
	  $(call eco_paths_run,$(ECO_BASE_HANDOFF),$(mode),$(corner),base) &&)) true
	grep -H 'worst slack' $(ECO_REPORTS)/paths/*.txt | sed 's|.*/paths/||' | tee $(ECO_REPORTS)/paths.txt

# TRIGGER OUTPUTS
# Slack, wire length and the sequencer's place on the ECO's final top, as
# make top-trigger-report gives them for the release 1.0 top
.PHONY: eco-trigger-report
eco-trigger-report: $(ECO_STAMPS)/finish.done
	mkdir -p $(ECO_REPORTS)
	SLOW_LIBS="$(ECO_LIBS)" SDC_IN=$(TOP_SDC) DB_IN=$(ECO_RESULTS)/6_final.odb \
	  SPEF_OUT=$(ECO_REPORTS)/trigger_slow.spef $(ECO_PNR) $(TOP_FLOW)/trigger_report.tcl \
	  | tee $(ECO_REPORTS)/trigger.txt
