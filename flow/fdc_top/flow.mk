TOP_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW   := $(TOP_ROOT)/flow/fdc_top
TOP_COMMON := $(TOP_ROOT)/flow/common
TOP_BUILD  := $(TOP_ROOT)/build/fdc_top

-include $(TOP_ROOT)/tools/tools.mk
PNR_EXE ?= $(PNR_CMD)

# INPUTS
# Stand-in partition views of the planned size serve until the partition's
# own are written (make top-standin).
TOP_NETLIST ?= $(TOP_BUILD)/synth/fdc_top.v
TOP_SDC     ?= $(TOP_FLOW)/layout.sdc
TOP_VIEWS   ?= $(TOP_ROOT)/build/fdc_slice/views
TOP_STANDIN := $(TOP_BUILD)/standin
TOP_SLICE_LEF  ?= $(firstword $(wildcard $(TOP_VIEWS)/fdc_slice.lef) $(TOP_STANDIN)/fdc_slice.lef)
TOP_SLICE_SLOW ?= $(firstword $(wildcard $(TOP_VIEWS)/fdc_slice_slow.lib) $(TOP_STANDIN)/fdc_slice.lib)
TOP_SLICE_FAST ?= $(firstword $(wildcard $(TOP_VIEWS)/fdc_slice_fast.lib) $(TOP_STANDIN)/fdc_slice.lib)
TOP_SLICE_GDS  ?= $(TOP_VIEWS)/fdc_slice.gds
TOP_THREADS ?= 6

TOP_RESULTS = $(TOP_BUILD)/orfs/results/ihp-sg13g2/fdc_top/base
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_THREADS) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  SLICE_LEF=$(TOP_BUILD)/slice/fdc_slice.lef SLICE_SLOW_LIB=$(TOP_SLICE_SLOW) SLICE_FAST_LIB=$(TOP_SLICE_FAST) \
  SLICE_GDS=$(TOP_SLICE_GDS)
TOP_PNR = $(PNR_EXE) -no_init -exit -threads $(TOP_THREADS)
TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(TOP_ROOT)/build/lib/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(TOP_BUILD)/slice/fdc_slice.lef
TOP_PICTURE = LEF_FILES="$(TOP_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_init -exit

TOP_STAMPS = $(TOP_BUILD)/stamps

.PHONY: FORCE top-standin top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-finish top-timing top-cts-timing top-check top-check-case top-clean

ifeq ($(strip $(PNR_EXE)),)
top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-finish:
	@echo "PNR_EXE is not set: tools/tools.mk defines the place-and-route command" >&2
	@exit 1
else
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-eco: $(TOP_STAMPS)/eco.done
top-finish: $(TOP_STAMPS)/finish.done
endif

top-standin:
	tclsh $(TOP_FLOW)/standin_views.tcl $(TOP_STANDIN)

# PARTITION ABSTRACT
# The top routes signals over the partitions on TopMetal1, between their
# supply straps, so an abstract that obstructs TopMetal1 is refused. The
# copy keeps the path that the gate and picture targets read, and is only
# rewritten when the abstract's content changes.
$(TOP_BUILD)/slice/fdc_slice.lef: FORCE
	mkdir -p $(@D)
	! awk '/^ *OBS/ { obs = 1 } obs && /^ *LAYER +TopMetal1/ { found = 1 } \
	  obs && /^ *END *$$/ { obs = 0 } END { exit !found }' $(TOP_SLICE_LEF)
	cmp -s $(TOP_SLICE_LEF) $@ || cp $(TOP_SLICE_LEF) $@

# CONTENT STAMPS
# As in the partition's flow, a stage's checksum file is rewritten only when
# the content of its inputs changed, so a clean checkout and an incremental
# build of one commit run the same stages on the same inputs.
TOP_SETTINGS = $(TOP_FLOW)/config.mk $(TOP_COMMON)/platform.mk $(TOP_ROOT)/tools/layout.mk \
  $(TOP_ROOT)/tools/layout_top.mk $(TOP_COMMON)/tracks.tcl $(TOP_COMMON)/fastroute.tcl
TOP_SYNTH_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(wildcard $(TOP_ROOT)/constraints/fdc_top_*.sdc \
  $(TOP_ROOT)/constraints/fdc_environment.sdc $(TOP_ROOT)/constraints/fdc_grade.sdc \
  $(TOP_ROOT)/constraints/grade2/*.sdc) $(TOP_BUILD)/slice/fdc_slice.lef $(TOP_SLICE_SLOW) $(TOP_SLICE_FAST)
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_FLOW)/,floorplan.tcl post_floorplan.tcl macros.tcl rows.tcl \
  pdn.tcl partition_straps.tcl) $(TOP_COMMON)/scan_swap.tcl $(TOP_COMMON)/write_def.tcl
TOP_PLACE_INPUTS = $(TOP_ROOT)/views/fdc_top_1.0/fdc_top.lef $(addprefix $(TOP_FLOW)/,pins.tcl scan_stitch.tcl post_global_place.tcl sram_flops.tcl \
  pin_flops.tcl record_port.tcl slice_gates.tcl) $(TOP_COMMON)/dont_use.tcl $(TOP_COMMON)/reference_pins.tcl
TOP_CTS_INPUTS = $(addprefix $(TOP_FLOW)/,post_cts.tcl sram_clocks.tcl crossing_repair.tcl) \
  $(TOP_COMMON)/sram_clocks.tcl
TOP_GRT_INPUTS = $(TOP_FLOW)/partition_antennas.tcl
TOP_ROUTE_INPUTS =
TOP_ECO_INPUTS = $(TOP_FLOW)/eco.tcl $(TOP_ROOT)/tools/layout_top_eco.tcl
TOP_FINISH_INPUTS = $(TOP_SLICE_GDS) $(TOP_COMMON)/gds_pins.py $(TOP_COMMON)/write_netlist.tcl

$(TOP_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_SETTINGS) $(TOP_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@echo "threads $(TOP_THREADS)" >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TOP_STAMPS)/synth.sum: $(TOP_BUILD)/slice/fdc_slice.lef

# STAGES
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum
	mkdir -p $(TOP_RESULTS) $(@D)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(TOP_SDC)" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sum $(TOP_STAMPS)/synth.done
	$(TOP_ORFS) do-floorplan
	DB_IN=$(TOP_RESULTS)/2_floorplan.odb DEF_OUT=$(TOP_BUILD)/floorplan.def $(TOP_PNR) $(TOP_COMMON)/write_def.tcl
	mkdir -p $(TOP_BUILD)/pictures
	DEF_IN=$(TOP_BUILD)/floorplan.def IMAGE_OUT=$(TOP_BUILD)/pictures/floorplan.png \
	  $(TOP_PICTURE) $(TOP_COMMON)/picture.tcl
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sum $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	DB_IN=$(TOP_RESULTS)/3_3_place_gp.odb DEF_OUT=$(TOP_BUILD)/global_placed.def $(TOP_PNR) $(TOP_COMMON)/write_def.tcl
	DB_IN=$(TOP_RESULTS)/3_6_place_repair_timing.odb DEF_OUT=$(TOP_BUILD)/placed.def $(TOP_PNR) $(TOP_COMMON)/write_def.tcl
	DEF_IN=$(TOP_BUILD)/placed.def IMAGE_OUT=$(TOP_BUILD)/pictures/placed.png \
	  $(TOP_PICTURE) $(TOP_FLOW)/picture_cells.tcl
	touch $@

# The flow's CTS stage reads 3_place.odb, so it takes the repaired placement.
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sum $(TOP_STAMPS)/place.done
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts
	DB_IN=$(TOP_RESULTS)/4_cts.odb DEF_OUT=$(TOP_BUILD)/cts.def $(TOP_PNR) $(TOP_COMMON)/write_def.tcl
	touch $@

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sum $(TOP_STAMPS)/cts.done
	$(TOP_ORFS) do-5_1_grt
	DB_IN=$(TOP_RESULTS)/5_1_grt.odb DEF_OUT=$(TOP_BUILD)/grt.def $(TOP_PNR) $(TOP_COMMON)/write_def.tcl
	touch $@

# The detailed route is kept as 5_2_route_pre_eco.odb, and the ECO below
# writes the 5_2_route.odb that the fill step reads.
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sum $(TOP_STAMPS)/grt.done
	$(TOP_ORFS) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb
	touch $@

# TIMING ECO
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sum $(TOP_STAMPS)/route.done
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	test -f $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	DB_IN=$(TOP_RESULTS)/5_route.odb DEF_OUT=$(TOP_BUILD)/routed.def $(TOP_PNR) $(TOP_COMMON)/write_def.tcl
	touch $@

# FINAL DATABASE AND GDS
# The GDS merges the SRAMs' and the partition's GDS. Top-level pin shapes are
# copied to the drawing purpose, as in the partition's own GDS.
$(TOP_STAMPS)/finish.done: $(TOP_STAMPS)/finish.sum $(TOP_STAMPS)/eco.done
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(TOP_BUILD)/final
	DB_IN=$(TOP_RESULTS)/6_final.odb DEF_OUT=$(TOP_BUILD)/final/fdc_top.def $(TOP_PNR) $(TOP_COMMON)/write_def.tcl
	DB_IN=$(TOP_RESULTS)/6_final.odb VERILOG_OUT=$(TOP_BUILD)/final/fdc_top.v $(TOP_PNR) $(TOP_COMMON)/write_netlist.tcl
	klayout -b -r $(TOP_COMMON)/gds_pins.py -rd input=$(TOP_RESULTS)/6_final.gds -rd output=$(TOP_BUILD)/final/fdc_top.gds
	DEF_IN=$(TOP_BUILD)/final/fdc_top.def IMAGE_OUT=$(TOP_BUILD)/pictures/final.png \
	  $(TOP_PICTURE) $(TOP_COMMON)/picture.tcl
	touch $@

# TIMING
# Slow-corner setup and fast-corner hold with placement parasitics, on the
# placed design (top-timing) and after the clock tree (top-cts-timing)
TOP_CELL_LIBS = $(TOP_ROOT)/build/lib/sg13g2_stdcell
TOP_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_TIMING = SLOW_LIBS="$(TOP_CELL_LIBS)_slow_1p08V_125C.lib $(TOP_SRAM_LIB)_slow_1p08V_125C.lib $(TOP_SLICE_SLOW)" \
  FAST_LIBS="$(TOP_CELL_LIBS)_fast_1p32V_m40C.lib $(TOP_SRAM_LIB)_fast_1p32V_m55C.lib $(TOP_SLICE_FAST)" \
  SDC_IN=$(TOP_SDC) FDC_SCAN_FREE=1 $(TOP_PNR) $(TOP_FLOW)/timing.tcl

top-timing: $(TOP_STAMPS)/place.done
	DB_IN=$(TOP_RESULTS)/3_6_place_repair_timing.odb CLOCK_TREE_BUILT=0 $(TOP_TIMING) | tee $(TOP_BUILD)/placed_timing.rpt

top-cts-timing: $(TOP_STAMPS)/cts.done
	DB_IN=$(TOP_RESULTS)/4_cts.odb CLOCK_TREE_BUILT=1 $(TOP_TIMING) | tee $(TOP_BUILD)/cts_timing.rpt

# FLOORPLAN CHECK
TOP_CHECK_LEFS = $(TOP_ROOT)/build/lib/sg13g2_stdcell.lef \
  $(foreach name,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(name).lef)
top-check: $(TOP_STAMPS)/place.done
	python3 $(TOP_ROOT)/scripts/check_floorplan_top.py --def $(TOP_BUILD)/placed.def \
	  --lef $(TOP_CHECK_LEFS) $(TOP_BUILD)/slice/fdc_slice.lef \
	  --slice-def $(TOP_ROOT)/build/fdc_slice/placed.def --config $(TOP_FLOW)/config.mk

# The check must reject the floorplan in tests/cases
top-check-case: top-standin
	! python3 $(TOP_ROOT)/scripts/check_floorplan_top.py --def $(TOP_ROOT)/tests/cases/top_floorplan_bad.def \
	  --lef $(TOP_CHECK_LEFS) $(TOP_STANDIN)/fdc_slice.lef \
	  --slice-def $(TOP_ROOT)/tests/cases/top_partition_full.def --config $(TOP_FLOW)/config.mk

top-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/stamps

# TRIGGER OUTPUTS
# Slack, wire length and the sequencer's place on the final top
top-trigger-report: $(TOP_STAMPS)/finish.done
	mkdir -p $(TOP_BUILD)/reports
	SLOW_LIBS="$(TOP_CELL_LIBS)_slow_1p08V_125C.lib $(TOP_SRAM_LIB)_slow_1p08V_125C.lib $(TOP_SLICE_SLOW)" \
	  SDC_IN=$(TOP_SDC) DB_IN=$(TOP_RESULTS)/6_final.odb SPEF_OUT=$(TOP_BUILD)/reports/trigger_slow.spef \
	  $(TOP_PNR) $(TOP_FLOW)/trigger_report.tcl | tee $(TOP_BUILD)/reports/trigger.txt

# FILTER PATHS
# Worst setup and hold of the close path, of MIN_RUN into min_line and of
# min_line's fan-out, at each mode and corner, timed in OpenSTA on the
# hand-off netlist, SPEF and plain SDC with the Liberty that sign-off reads
TOP_PATHS_HANDOFF ?= $(TOP_ROOT)/build/handoff
TOP_PATHS_OUT = $(TOP_BUILD)/reports/paths
.PHONY: top-paths

top-paths:
	mkdir -p $(TOP_PATHS_OUT)
	$(foreach mode,func shift,$(foreach corner,slow typ fast,\
	  LIBERTY_FILES="$(call handoff_signoff_libraries,fdc_top,$(corner))" \
	  NETLIST=$(TOP_PATHS_HANDOFF)/fdc_top/fdc_top.v SPEF=$(TOP_PATHS_HANDOFF)/fdc_top/fdc_top_$(corner).spef \
	  SDC=$(TOP_PATHS_HANDOFF)/fdc_top/constraints/fdc_top_$(mode)_$(corner).sdc \
	  sta -no_init -no_splash -exit $(TOP_FLOW)/paths.tcl > $(TOP_PATHS_OUT)/$(mode)_$(corner).txt &&)) true
	grep -H 'worst slack' $(TOP_PATHS_OUT)/*.txt | sed 's|.*/paths/||' | tee $(TOP_PATHS_OUT)/summary.txt
	test $$(grep -c 'worst slack' $(TOP_PATHS_OUT)/summary.txt) -eq 36

# PATH CLASSES
# Slack of the grade 2 path classes and the record FIFO clock arrivals, on
# the final DEF and the SPEF of a sign-off run, at one grade
CLASS_SIGNOFF ?= $(TOP_ROOT)/build/signoff/fdc_top_g2
CLASS_GRADE ?= grade2
CLASS_OUT ?= $(CLASS_SIGNOFF)/classes_$(CLASS_GRADE)
CLASS_CONSTRAINTS = $(TOP_ROOT)/constraints$(if $(filter grade2,$(CLASS_GRADE)),/grade2)
CLASS_PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
CLASS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
class_libraries = $(CLASS_PLATFORM_LIB)_$(1).lib $(TOP_SRAM_LIB)_$(subst m40C,m55C,$(1)).lib \
  $(TOP_VIEWS)/fdc_slice_$(firstword $(subst _, ,$(1))).lib
CLASS_JOBS ?= 3
.PHONY: top-classes

top-classes:
	mkdir -p $(CLASS_OUT)
	{ $(foreach mode,func shift,$(foreach corner,$(CLASS_CORNERS),\
	  echo 'LEF_FILES="$(TOP_LEFS)" LIBERTY_FILES="$(call class_libraries,$(corner))"\
	  DEF_IN=$(CLASS_SIGNOFF)/layout/final.def SPEF_IN=$(CLASS_SIGNOFF)/parasitics/$(corner).spef\
	  SDC_IN=$(CLASS_CONSTRAINTS)/fdc_top_$(mode).sdc openroad -no_init -exit -threads 1\
	  $(TOP_FLOW)/grade_classes.tcl > $(CLASS_OUT)/$(mode)_$(corner).txt 2>&1';)) } \
	  | xargs -d '\n' -n 1 -P $(CLASS_JOBS) sh -c
	python3 $(TOP_ROOT)/scripts/grade_classes.py $(CLASS_OUT) --signoff $(CLASS_SIGNOFF) | tee $(CLASS_OUT)/summary.txt
