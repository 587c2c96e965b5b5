include tools/tools.mk
SHELL := /bin/bash

BUILD := build
SYNTH_THREADS ?= 3
RTL_DIR ?= rtl

.PHONY: all lib synth synth-slice synth-top audit audit-case

all: synth audit

# RESTRICTED CELL LIBRARY
LIB_DIR := $(BUILD)/lib
LIB_FILES := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(LIB_DIR)/sg13g2_stdcell_$(corner).lib)
CELL_LIST := flow/lib/cell_list.txt
DONT_USE_LIST := flow/lib/dont_use.txt

lib: $(LIB_FILES) $(LIB_DIR)/sg13g2_stdcell.lef

$(LIB_FILES) $(LIB_DIR)/sg13g2_stdcell.lef &: flow/lib/restrict_cells.py
	python3 flow/lib/restrict_cells.py --out $(LIB_DIR) --list $(CELL_LIST) --dont-use $(DONT_USE_LIST)

# SYNTHESIS
SLICE_WRAPPERS := $(addprefix $(RTL_DIR)/,fdc_sram_2p.sv fdc_sram_1p.sv fdc_clock_gate.sv fdc_sync.sv fdc_reset_sync.sv)
SLICE_RTL := $(RTL_DIR)/fdc_slice.sv $(sort $(wildcard $(RTL_DIR)/fdc_slice_*.sv)) $(SLICE_WRAPPERS)
TOP_RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))

SLICE_SYNTH := $(BUILD)/fdc_slice/synth
TOP_SYNTH := $(BUILD)/fdc_top/synth
SLICE_VIEWS := $(BUILD)/fdc_slice/views

synth: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)/fdc_slice.v
synth-top: $(TOP_SYNTH)/fdc_top.v

$(SLICE_SYNTH)/fdc_slice.v: $(SLICE_RTL) constraints/fdc_slice_func.sdc constraints/fdc_slice_ports.sdc \
		constraints/fdc_environment.sdc $(SYNTH_SCRIPT) $(DONT_USE_LIST) | lib
	mkdir -p $(SLICE_SYNTH)
	$(SYNTH_RUN) top=fdc_slice sdc=constraints/fdc_slice_func.sdc out=$(SLICE_SYNTH) \
		lib_dir=$(LIB_DIR) dont_use=$(DONT_USE_LIST) threads=$(SYNTH_THREADS) resets=rst_n \
		$(SLICE_RTL) 2>&1 | tee $(SLICE_SYNTH)/synth.log; exit $${PIPESTATUS[0]}

# The partition is a black box here, and its timing view is read once layout has written it
$(TOP_SYNTH)/fdc_top.v: $(TOP_RTL) constraints/fdc_top_func.sdc constraints/fdc_top_ports.sdc \
		constraints/fdc_environment.sdc $(SYNTH_SCRIPT) $(DONT_USE_LIST) \
		$(wildcard $(SLICE_VIEWS)/fdc_slice_slow.lib $(SLICE_VIEWS)/fdc_slice.lef) | lib
	mkdir -p $(TOP_SYNTH)
	$(SYNTH_RUN) top=fdc_top sdc=constraints/fdc_top_func.sdc out=$(TOP_SYNTH) \
		lib_dir=$(LIB_DIR) dont_use=$(DONT_USE_LIST) threads=$(SYNTH_THREADS) blackbox=fdc_slice \
		resets=rst_core_n,rst_cam_n,rst_ahb_n \
		$(if $(wildcard $(SLICE_VIEWS)/fdc_slice_slow.lib),macro_lib=$(SLICE_VIEWS)/fdc_slice_slow.lib) \
		$(if $(wildcard $(SLICE_VIEWS)/fdc_slice.lef),macro_lef=$(SLICE_VIEWS)/fdc_slice.lef) \
		$(TOP_RTL) 2>&1 | tee $(TOP_SYNTH)/synth.log; exit $${PIPESTATUS[0]}

# CELL AUDIT
SRAM_LIBS := $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
AUDIT := python3 scripts/audit_cells.py --list $(CELL_LIST) --allow 'RM_IHPSG13_*' \
	$(addprefix --liberty ,$(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS))
# Point these at the routed netlists to audit hold and repair buffers too
AUDIT_SLICE ?= $(SLICE_SYNTH)/fdc_slice.v
AUDIT_TOP ?= $(TOP_SYNTH)/fdc_top.v

audit: lib
	$(AUDIT) --top fdc_slice $(AUDIT_SLICE) | tee $(SLICE_SYNTH)/audit.rpt; exit $${PIPESTATUS[0]}
	$(AUDIT) --top fdc_top --allow fdc_slice --clock-pin fdc_slice/clk $(AUDIT_TOP) \
		| tee $(TOP_SYNTH)/audit.rpt; exit $${PIPESTATUS[0]}

# The audit must reject the netlist in tests/cases with exit code 1, not 2 (unreadable)
audit-case: lib
	$(AUDIT) tests/cases/audit_bad_netlist.v; test $$? -eq 1

# LAYOUT
-include flow/fdc_slice/flow.mk
-include flow/fdc_top/flow.mk
-include flow/handoff/handoff.mk

include tools/equiv.mk
include flow/equiv/gating.mk

# FLOW GATE
GATE_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
GATE_SRAM_ROOT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GATE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(LIB_DIR)/sg13g2_stdcell.lef \
  $(foreach sram,$(GATE_SRAMS),$(GATE_SRAM_ROOT)/lef/$(sram).lef)
GATE_SLOW_LIBS := $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(GATE_SRAMS),$(GATE_SRAM_ROOT)/lib/$(sram)_slow_1p08V_125C.lib)
GATE_FAST_LIBS := $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(GATE_SRAMS),$(GATE_SRAM_ROOT)/lib/$(sram)_fast_1p32V_m55C.lib)
GATE_BUILD := $(BUILD)/ci_checks
GATE_THREADS ?= 4
# The gate judges grade 2, whose period and budgets are the tighter ones.
# make gate-standard runs it again with the standard grade's constraints.
GATE_CONSTRAINTS ?= constraints/grade2

# The newest of a level's layout DEFs is judged. Every DEF but placed.def
# has a clock tree, and the routed and final ones have detailed routes.
gate_newest_def = $(firstword $(shell ls -t $(wildcard $(foreach stage,placed cts grt route routed,\
  $(BUILD)/$(1)/$(stage).def) $(BUILD)/$(1)/final/$(1).def) 2>/dev/null))
gate_stage_flags = $(if $(filter-out %/placed.def,$(1)),--tree-built) \
  $(if $(filter %/route.def %/routed.def %/final/fdc_slice.def %/final/fdc_top.def,$(1)),--routed)
# The gate extracts and times the layout in OpenROAD, as sign-off does. The
# router's own timer took the early arrival of an output port's reference
# register, and read the gated top's record outputs 0.38 ns worse than
# sign-off once the core clock tree reached 4 ns of latency.
GATE_TIMER ?= $(shell command -v openroad)
GATE = python3 scripts/flow_gate.py --router "$(GATE_TIMER)" --threads $(GATE_THREADS) --pending signoff/pending

.PHONY: gate gate-slice gate-top gate-standard gate-slice-case

gate: gate-slice gate-top

gate-standard:
	$(MAKE) --no-print-directory gate GATE_CONSTRAINTS=constraints GATE_BUILD=$(BUILD)/ci_checks/standard

# Slack is read with the flow platform's cell Liberty, which sign-off times
# with. The restricted copies come from the kit's newer release, whose pin
# capacitance ranges moved the partition's slack by about 20 ps.
gate-slice: | lib
	mkdir -p $(GATE_BUILD)
	$(GATE) --level fdc_slice --def "$(call gate_newest_def,fdc_slice)" \
	  $(call gate_stage_flags,$(call gate_newest_def,fdc_slice)) \
	  --drc-report $(BUILD)/fdc_slice/orfs/reports/ihp-sg13g2/fdc_slice/base/5_route_drc.rpt \
	  --sdc $(GATE_CONSTRAINTS)/fdc_slice_func.sdc --lef $(GATE_LEFS) \
	  --slow-lib $(patsubst $(LIB_DIR)/%,$(FLOW_HOME)/platforms/ihp-sg13g2/lib/%,$(GATE_SLOW_LIBS)) \
	  --fast-lib $(patsubst $(LIB_DIR)/%,$(FLOW_HOME)/platforms/ihp-sg13g2/lib/%,$(GATE_FAST_LIBS)) \
	  --log $(GATE_BUILD)/gate_slice.log

gate-top: | lib
	mkdir -p $(GATE_BUILD)
	$(GATE) --level fdc_top --def "$(call gate_newest_def,fdc_top)" \
	  $(call gate_stage_flags,$(call gate_newest_def,fdc_top)) \
	  --drc-report $(BUILD)/fdc_top/orfs/reports/ihp-sg13g2/fdc_top/base/5_route_drc.rpt \
	  --sdc $(GATE_CONSTRAINTS)/fdc_top_func.sdc --lef $(GATE_LEFS) $(BUILD)/fdc_top/slice/fdc_slice.lef \
	  --slow-lib $(patsubst $(LIB_DIR)/%,$(FLOW_HOME)/platforms/ihp-sg13g2/lib/%,$(GATE_SLOW_LIBS)) \
	    $(SLICE_VIEWS)/fdc_slice_slow.lib \
	  --fast-lib $(patsubst $(LIB_DIR)/%,$(FLOW_HOME)/platforms/ihp-sg13g2/lib/%,$(GATE_FAST_LIBS)) \
	    $(SLICE_VIEWS)/fdc_slice_fast.lib --log $(GATE_BUILD)/gate_top.log

# The gate must reject a copy of the partition DEF whose second SRAM is
# placed onto the first.
gate-slice-case: | lib
	mkdir -p $(GATE_BUILD)/gate_case
	awk '/RM_IHPSG13_.*[+] (FIXED|PLACED) [(]/ { count++; \
	    if (count == 1) { split($$0, part, "[()]"); place = part[2] } \
	    else if (count == 2) { sub(/[(][^)]*[)]/, "(" place ")") } } { print }' \
	  $(BUILD)/fdc_slice/placed.def > $(GATE_BUILD)/gate_case/overlap.def
	! $(GATE) --level fdc_slice --def $(GATE_BUILD)/gate_case/overlap.def \
	  --sdc constraints/fdc_slice_func.sdc --lef $(GATE_LEFS) \
	  --slow-lib $(GATE_SLOW_LIBS) --fast-lib $(GATE_FAST_LIBS) --log $(GATE_BUILD)/gate_case/gate.log

# CI
.PHONY: ci
ci:
	scripts/ci.sh

# LAYOUT PICTURES
# The small pictures in doc/pictures are generated here, from the latest
# layout of each level.
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(LIB_DIR)/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=800 openroad -no_init -exit
SLICE_PICTURE_DEF ?= $(lastword $(wildcard $(BUILD)/fdc_slice/placed.def $(BUILD)/fdc_slice/grt.def $(BUILD)/fdc_slice/final/fdc_slice.def))
TOP_PICTURE_DEF ?= $(lastword $(wildcard $(BUILD)/fdc_top/placed.def $(BUILD)/fdc_top/routed.def \
	$(BUILD)/fdc_top/final/fdc_top.def))

.PHONY: pictures
pictures:
	mkdir -p doc/pictures
	LEF_FILES="$(PICTURE_LEFS)" DEF_IN=$(SLICE_PICTURE_DEF) IMAGE_OUT=doc/pictures/fdc_slice.png \
		$(PICTURE_RUN) flow/common/picture.tcl
	LEF_FILES="$(PICTURE_LEFS) $(BUILD)/fdc_top/slice/fdc_slice.lef" DEF_IN=$(TOP_PICTURE_DEF) \
		IMAGE_OUT=doc/pictures/fdc_top.png $(PICTURE_RUN) flow/fdc_top/picture_cells.tcl
include tools/sim.mk

# OWN CHECKS ACROSS LEVELS
SLICE_SIGNOFF ?= build/signoff/fdc_slice
TOP_SIGNOFF ?= build/signoff/fdc_top
SLICE_SIGNOFF_G2 ?= build/signoff/fdc_slice_g2
TOP_SIGNOFF_G2 ?= build/signoff/fdc_top_g2
include flow/own_checks.mk

# POWER BREAKDOWN
include flow/power/power.mk

# CLOCK TREE REPORT
include flow/clock.mk

# SIGN-OFF
# Rebuilds both levels to GDS, runs the sign-off command on both levels at
# both grades and the project's own checks, and writes and checks the
# hand-off views.
.PHONY: signoff
signoff:
	scripts/signoff.sh

# RELEASE
# The sign-off command's release bars on the four configurations, on the
# layouts and reports of a finished make signoff. Each has its own output
# folder, so that the runs of make signoff stay as they were.
RELEASE_SLICE_JOBS ?= 2
RELEASE_TOP_JOBS ?= 5
.PHONY: release
release:
	scripts/release.sh $(RELEASE_SLICE_JOBS) $(RELEASE_TOP_JOBS)
