include tools/power.mk

.PHONY: power-breakdown power-activity power-parasitics power-tables power-breakdown-case

# INPUTS
# The final layouts of both levels, the partition's timing view for the
# top's partition pins, and sign-off's reports for the comparison.
POWER_SLICE_FINAL ?= $(BUILD)/fdc_slice/final
POWER_TOP_FINAL ?= $(BUILD)/fdc_top/final
POWER_SLICE_NETLIST ?= $(POWER_SLICE_FINAL)/fdc_slice.v
POWER_SLICE_DEF ?= $(POWER_SLICE_FINAL)/fdc_slice.def
POWER_TOP_NETLIST ?= $(POWER_TOP_FINAL)/fdc_top.v
POWER_TOP_DEF ?= $(POWER_TOP_FINAL)/fdc_top.def
POWER_SLICE_VIEWS ?= $(BUILD)/fdc_slice/views
POWER_SLICE_REPORT ?= $(BUILD)/signoff/fdc_slice/report.json
POWER_TOP_REPORT ?= $(BUILD)/signoff/fdc_top/report.json
POWER_SLICE_DESIGN ?= designs/fdc_slice.json
POWER_TOP_DESIGN ?= designs/fdc_top.json
POWER_BENCH_ROOT ?= .
POWER_LEF_DIR ?= $(LIB_DIR)
# A recorded sign-off run renews runs/signoff.csv before this step, which
# changes no source
POWER_RUN ?= make power-breakdown at $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':(exclude)runs/signoff.csv' || echo -dirty)

# The layout's own SDC copies name the slow library in their driving cells,
# so both levels are timed with the func constraints, as sign-off's mode is.
POWER_SLICE_SDC ?= constraints/fdc_slice_func.sdc
POWER_TOP_SDC ?= constraints/fdc_top_func.sdc

# SETTINGS
POWER_BUILD := $(BUILD)/power
POWER_THREADS ?= 4
POWER_INSIDE ?= u_slice0 u_slice1 u_slice2 u_slice3
POWER_TIMEOUT ?= 1800
POWER_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIBS := $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
POWER_SRAM_LEFS := $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
POWER_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(POWER_LEF_DIR)/sg13g2_stdcell.lef \
  $(POWER_SRAM_LEFS)
POWER_EXTRACT = openroad -no_init -no_splash -exit -threads $(POWER_THREADS) flow/common/extract_def.tcl
POWER_TIMER ?= sta -no_init -no_splash -exit -threads 1

# Idle windows open once the benches have configured the block
POWER_SLICE_IDLE = +period_ns=7.843 +power_from_ns=2000 +idle_cycles=4000
POWER_TOP_IDLE = +period_ns=7.843 +power_from_ns=20000 +idle_cycles=10000

# The acquisition window of the top's workload run opens at the first rising
# edge of trig_line, after the gain tables are loaded. The run stops if the
# edge has moved, so this start must follow a changed bench or netlist.
POWER_TOP_ACQUISITION ?= +test=workload +power_from_ns=747098.228
POWER_TARGETS ?= flow/power/targets_1.2.json

POWER_ACTIVITY = python3 scripts/power_activity.py --liberty $(POWER_CELL_LIB) --simulator "$(POWER_SIM)" \
  --timeout $(POWER_TIMEOUT) --bench-root $(POWER_BENCH_ROOT)
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --liberty $(POWER_CELL_LIB) $(POWER_SRAM_LIBS) \
  --partition-liberty $(POWER_SLICE_VIEWS)/fdc_slice_typ.lib \
  --slice-netlist $(POWER_SLICE_NETLIST) --slice-def $(POWER_SLICE_DEF) --slice-sdc $(POWER_SLICE_SDC) \
  --slice-spef $(POWER_BUILD)/fdc_slice/fdc_slice_typ.spef --slice-design $(POWER_SLICE_DESIGN) \
  --top-netlist $(POWER_TOP_NETLIST) --top-def $(POWER_TOP_DEF) --top-sdc $(POWER_TOP_SDC) \
  --top-spef $(POWER_BUILD)/fdc_top/fdc_top_typ.spef --top-design $(POWER_TOP_DESIGN) \
  --top-activity $(POWER_BUILD)/fdc_top/workload.saif --top-idle-activity $(POWER_BUILD)/fdc_top/idle.saif \
  --top-acquisition-activity $(POWER_BUILD)/fdc_top/acquisition.saif --targets $(POWER_TARGETS) \
  --inside $(POWER_INSIDE) --slice-report $(POWER_SLICE_REPORT) --top-report $(POWER_TOP_REPORT) \
  --timer "$(POWER_TIMER)" --second-timer "$(POWER_SECOND_TIMER)" --jobs $(POWER_THREADS) \
  --timeout $(POWER_TIMEOUT) --work $(POWER_BUILD)/breakdown --run "$(POWER_RUN)"

# PARASITICS
# Extracted from each final DEF in a session of its own, as sign-off does
power-parasitics: | lib
	mkdir -p $(POWER_BUILD)/fdc_slice $(POWER_BUILD)/fdc_top
	CORNER=typ DEF_IN=$(POWER_SLICE_DEF) LEF_FILES="$(POWER_LEFS)" \
	  SPEF_OUT=$(abspath $(POWER_BUILD))/fdc_slice/fdc_slice_typ.spef \
	  $(POWER_EXTRACT) > $(POWER_BUILD)/fdc_slice/extract.log
	CORNER=typ DEF_IN=$(POWER_TOP_DEF) LEF_FILES="$(POWER_LEFS) $(POWER_SLICE_VIEWS)/fdc_slice.lef" \
	  SPEF_OUT=$(abspath $(POWER_BUILD))/fdc_top/fdc_top_typ.spef \
	  $(POWER_EXTRACT) > $(POWER_BUILD)/fdc_top/extract.log

# ACTIVITY
# Sign-off's workload run of each level's bench, and an idle bench of each,
# on the final netlists. The top's workload is counted twice, over the whole
# run and over the acquisition window. The top's runs also count the nets
# inside the partitions.
power-activity:
	$(POWER_ACTIVITY) --level fdc_slice --netlist $(POWER_SLICE_NETLIST) --design $(POWER_SLICE_DESIGN) \
	  --plusargs +test=workload --work $(POWER_BUILD)/fdc_slice/workload \
	  --saif $(POWER_BUILD)/fdc_slice/workload.saif
	$(POWER_ACTIVITY) --level fdc_slice --netlist $(POWER_SLICE_NETLIST) \
	  --bench-top fdc_slice_idle_tb --bench-files $(abspath tests/power/fdc_slice_idle_tb.sv) \
	  --plusargs $(POWER_SLICE_IDLE) --work $(POWER_BUILD)/fdc_slice/idle --saif $(POWER_BUILD)/fdc_slice/idle.saif
	$(POWER_ACTIVITY) --level fdc_top --netlist $(POWER_TOP_NETLIST) --partition-netlist $(POWER_SLICE_NETLIST) \
	  --inside $(POWER_INSIDE) --design $(POWER_TOP_DESIGN) --plusargs +test=workload \
	  --work $(POWER_BUILD)/fdc_top/workload --saif $(POWER_BUILD)/fdc_top/workload.saif
	$(POWER_ACTIVITY) --level fdc_top --netlist $(POWER_TOP_NETLIST) --partition-netlist $(POWER_SLICE_NETLIST) \
	  --inside $(POWER_INSIDE) --bench-top fdc_top_idle_tb --bench-files $(abspath tests/power/fdc_top_idle_tb.sv) \
	  --plusargs $(POWER_TOP_IDLE) --work $(POWER_BUILD)/fdc_top/idle --saif $(POWER_BUILD)/fdc_top/idle.saif
	$(POWER_ACTIVITY) --level fdc_top --netlist $(POWER_TOP_NETLIST) --partition-netlist $(POWER_SLICE_NETLIST) \
	  --inside $(POWER_INSIDE) --design $(POWER_TOP_DESIGN) --plusargs $(POWER_TOP_ACQUISITION) \
	  --opens-at-rise trig_line --work $(POWER_BUILD)/fdc_top/acquisition \
	  --saif $(POWER_BUILD)/fdc_top/acquisition.saif

# BREAKDOWN
# Writes power_tables.rst and power.json into build/power/breakdown.
power-breakdown: power-parasitics power-activity
	$(POWER_BREAKDOWN) --slice-activity $(POWER_BUILD)/fdc_slice/workload.saif \
	  --slice-idle-activity $(POWER_BUILD)/fdc_slice/idle.saif 2>&1 | tee $(POWER_BUILD)/breakdown.log; \
	  exit $${PIPESTATUS[0]}

# The tables again, from the timer's reports of the last breakdown
power-tables:
	$(POWER_BREAKDOWN) --slice-activity $(POWER_BUILD)/fdc_slice/workload.saif \
	  --slice-idle-activity $(POWER_BUILD)/fdc_slice/idle.saif --tables-only

# A breakdown whose partition activity file is missing must stop, and name
# it. So must an activity run whose window is set to open at a trigger that
# never comes: the top's idle bench never starts acquisition.
power-breakdown-case:
	mkdir -p $(POWER_BUILD)/case
	! $(POWER_BREAKDOWN) --slice-activity $(POWER_BUILD)/case/missing.saif \
	  --slice-idle-activity $(POWER_BUILD)/fdc_slice/idle.saif --work $(POWER_BUILD)/case/work \
	  > $(POWER_BUILD)/case/breakdown.log 2>&1
	grep -F 'FAILED: missing partition activity file: $(POWER_BUILD)/case/missing.saif' $(POWER_BUILD)/case/breakdown.log
	! $(POWER_ACTIVITY) --level fdc_top --netlist $(POWER_TOP_NETLIST) --partition-netlist $(POWER_SLICE_NETLIST) \
	  --bench-top fdc_top_idle_tb --bench-files $(abspath tests/power/fdc_top_idle_tb.sv) \
	  --plusargs $(POWER_TOP_IDLE) --opens-at-rise trig_line --work $(POWER_BUILD)/case/window \
	  --saif $(POWER_BUILD)/case/window.saif > $(POWER_BUILD)/case/window.log 2>&1
	grep -F 'no activity: the window opens at 20000.000 ns, and trig_line never rose in the run' \
	  $(POWER_BUILD)/case/window.log
	test ! -e $(POWER_BUILD)/case/window.saif
