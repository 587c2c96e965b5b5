SLICE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW   := $(SLICE_ROOT)/flow/fdc_slice
SLICE_COMMON := $(SLICE_ROOT)/flow/common
SLICE_BUILD  := $(SLICE_ROOT)/build/fdc_slice
SLICE_STAMPS := $(SLICE_BUILD)/stamps

-include $(SLICE_ROOT)/tools/tools.mk
PNR_EXE ?= $(PNR_CMD)

# INPUTS
# A stand-in netlist and SDC serve until synthesis and constraints exist.
SLICE_NETLIST ?= $(firstword $(wildcard $(SLICE_BUILD)/synth/fdc_slice.v) $(SLICE_BUILD)/stub/fdc_slice_stub.v)
SLICE_SDC     ?= $(if $(wildcard $(SLICE_ROOT)/constraints/fdc_slice_func.sdc),$(SLICE_FLOW)/layout.sdc,$(SLICE_BUILD)/stub/stub.sdc)
SLICE_THREADS ?= 6

SLICE_RESULTS = $(SLICE_BUILD)/orfs/results/ihp-sg13g2/fdc_slice/base
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_FLOW)/config.mk OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(SLICE_THREADS) \
  SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC)
SLICE_PNR = $(PNR_EXE) -no_init -exit -threads $(SLICE_THREADS)
SLICE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(SLICE_ROOT)/build/lib/sg13g2_stdcell.lef \
  $(foreach name,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(name).lef)
SLICE_PICTURE = LEF_FILES="$(SLICE_LEFS)" QT_QPA_PLATFORM=offscreen openroad -no_init -exit

SLICE_SETTINGS = $(SLICE_FLOW)/config.mk $(SLICE_COMMON)/platform.mk $(SLICE_ROOT)/tools/layout.mk \
  $(SLICE_COMMON)/tracks.tcl $(SLICE_COMMON)/fastroute.tcl
SLICE_FLOORPLAN_INPUTS = $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/macros.tcl $(SLICE_FLOW)/pins.tcl \
  $(SLICE_FLOW)/rows.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_COMMON)/scan_swap.tcl $(SLICE_COMMON)/reference_pins.tcl \
  $(SLICE_ROOT)/views/fdc_slice_1.0/fdc_slice.lef
SLICE_PLACE_INPUTS = $(SLICE_COMMON)/scan_stitch.tcl $(SLICE_FLOW)/pin_diodes.tcl
SLICE_CTS_INPUTS = $(SLICE_FLOW)/post_cts.tcl $(SLICE_FLOW)/sram_clocks.tcl $(SLICE_COMMON)/sram_clocks.tcl
SLICE_GRT_INPUTS =
SLICE_ROUTE_INPUTS =
SLICE_FINISH_INPUTS = $(SLICE_COMMON)/gds_pins.py $(SLICE_COMMON)/write_netlist.tcl
SLICE_VIEWS_INPUTS = $(SLICE_FLOW)/views.tcl $(SLICE_FLOW)/flow.mk $(SLICE_COMMON)/extract_corner.tcl \
  $(SLICE_COMMON)/extract_def.tcl $(SLICE_ROOT)/scripts/view_header.py
SLICE_EXTRACT = openroad -no_init -no_splash -exit -threads $(SLICE_THREADS)

.PHONY: slice-floorplan slice-place slice-cts slice-grt slice-route slice-finish slice-views slice-check \
  slice-report slice-clean FORCE

ifeq ($(strip $(PNR_EXE)),)
slice-floorplan slice-place slice-cts slice-grt slice-route slice-finish slice-views:
	@echo "PNR_EXE is not set: tools/tools.mk defines the place-and-route command" >&2
	@exit 1
else
slice-floorplan: $(SLICE_STAMPS)/floorplan.done
slice-place: $(SLICE_STAMPS)/place.done
slice-cts: $(SLICE_STAMPS)/cts.done
slice-grt: $(SLICE_STAMPS)/grt.done
slice-route: $(SLICE_STAMPS)/route.done
slice-finish: $(SLICE_STAMPS)/finish.done
slice-views: $(SLICE_STAMPS)/views.done
endif

slice-check: $(SLICE_STAMPS)/floorplan.done
	python3 $(SLICE_ROOT)/scripts/check_floorplan.py --config $(SLICE_FLOW)/config.mk \
	  $(wildcard $(SLICE_BUILD)/placed.def) $(SLICE_BUILD)/floorplan.def

# CONTENT STAMPS
# A stage's checksum file is rewritten only when the content of its inputs
# changed, so make reruns a stage on content and not on file times.
$(SLICE_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SLICE_SETTINGS) $(SLICE_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@echo "netlist $(SLICE_NETLIST) sdc $(SLICE_SDC)" >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

SLICE_SYNTH_INPUTS = $(SLICE_NETLIST) $(SLICE_SDC) $(wildcard $(SLICE_ROOT)/constraints/fdc_slice_*.sdc \
  $(SLICE_ROOT)/constraints/fdc_environment.sdc $(SLICE_ROOT)/constraints/fdc_grade.sdc \
  $(SLICE_ROOT)/constraints/grade2/fdc_grade.sdc $(SLICE_ROOT)/constraints/grade2/fdc_slice_*.sdc)

# STAGES
$(SLICE_STAMPS)/synth.done: $(SLICE_STAMPS)/synth.sum
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	echo "source $(SLICE_SDC)" > $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth
	touch $@

$(SLICE_STAMPS)/floorplan.done: $(SLICE_STAMPS)/floorplan.sum $(SLICE_STAMPS)/synth.done
	$(SLICE_ORFS) do-floorplan
	DB_IN=$(SLICE_RESULTS)/2_floorplan.odb DEF_OUT=$(SLICE_BUILD)/floorplan.def $(SLICE_PNR) $(SLICE_COMMON)/write_def.tcl
	mkdir -p $(SLICE_BUILD)/views $(SLICE_BUILD)/pictures
	LEF_OUT=$(SLICE_BUILD)/views/fdc_slice.lef PINS_OUT=$(SLICE_BUILD)/views/fdc_slice_pins.txt \
	  DB_IN=$(SLICE_RESULTS)/2_floorplan.odb \
	  $(SLICE_PNR) $(SLICE_FLOW)/abstract.tcl
	DEF_IN=$(SLICE_BUILD)/floorplan.def IMAGE_OUT=$(SLICE_BUILD)/pictures/floorplan.png \
	  $(SLICE_PICTURE) $(SLICE_COMMON)/picture.tcl
	touch $@

$(SLICE_STAMPS)/place.done: $(SLICE_STAMPS)/place.sum $(SLICE_STAMPS)/floorplan.done
	$(SLICE_ORFS) do-3_1_place_gp_skip_io
	cp $(SLICE_RESULTS)/3_1_place_gp_skip_io.odb $(SLICE_RESULTS)/3_2_place_iop.odb
	$(SLICE_ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	DB_IN=$(SLICE_RESULTS)/3_place.odb DEF_OUT=$(SLICE_BUILD)/placed.def $(SLICE_PNR) $(SLICE_COMMON)/write_def.tcl
	DEF_IN=$(SLICE_BUILD)/placed.def IMAGE_OUT=$(SLICE_BUILD)/pictures/placed.png \
	  $(SLICE_PICTURE) $(SLICE_COMMON)/picture.tcl
	touch $@

$(SLICE_STAMPS)/cts.done: $(SLICE_STAMPS)/cts.sum $(SLICE_STAMPS)/place.done
	$(SLICE_ORFS) do-cts
	DB_IN=$(SLICE_RESULTS)/4_cts.odb DEF_OUT=$(SLICE_BUILD)/cts.def $(SLICE_PNR) $(SLICE_COMMON)/write_def.tcl
	touch $@

$(SLICE_STAMPS)/grt.done: $(SLICE_STAMPS)/grt.sum $(SLICE_STAMPS)/cts.done
	$(SLICE_ORFS) do-grt
	DB_IN=$(SLICE_RESULTS)/5_1_grt.odb DEF_OUT=$(SLICE_BUILD)/grt.def $(SLICE_PNR) $(SLICE_COMMON)/write_def.tcl
	touch $@

# ROUTING
$(SLICE_STAMPS)/route.done: $(SLICE_STAMPS)/route.sum $(SLICE_STAMPS)/grt.done
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	DB_IN=$(SLICE_RESULTS)/5_route.odb DEF_OUT=$(SLICE_BUILD)/routed.def $(SLICE_PNR) $(SLICE_COMMON)/write_def.tcl
	touch $@

# FINAL DATABASE
# Pin shapes that the merged GDS has on the pin purpose alone are copied to
# the drawing purpose, where the top's wires and the rule deck see them.
SLICE_FINAL = $(SLICE_BUILD)/final
$(SLICE_STAMPS)/finish.done: $(SLICE_STAMPS)/finish.sum $(SLICE_STAMPS)/route.done
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(SLICE_FINAL)
	DB_IN=$(SLICE_RESULTS)/6_final.odb DEF_OUT=$(SLICE_FINAL)/fdc_slice.def $(SLICE_PNR) $(SLICE_COMMON)/write_def.tcl
	DB_IN=$(SLICE_RESULTS)/6_final.odb VERILOG_OUT=$(SLICE_FINAL)/fdc_slice.v $(SLICE_PNR) $(SLICE_COMMON)/write_netlist.tcl
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_FINAL)/fdc_slice.sdc
	klayout -b -r $(SLICE_COMMON)/gds_pins.py -rd input=$(SLICE_RESULTS)/6_final.gds -rd output=$(SLICE_FINAL)/fdc_slice.gds
	DEF_IN=$(SLICE_FINAL)/fdc_slice.def IMAGE_OUT=$(SLICE_BUILD)/pictures/final.png \
	  $(SLICE_PICTURE) $(SLICE_COMMON)/picture.tcl
	touch $@

# VIEWS FOR THE TOP
# One session for each corner, so that no view takes another corner's delays.
# The parasitics come from the final DEF in a session of their own, as
# sign-off extracts them.
$(SLICE_STAMPS)/views.done: $(SLICE_STAMPS)/views.sum $(SLICE_STAMPS)/finish.done
	mkdir -p $(SLICE_BUILD)/views
	for corner in slow typ fast; do \
	  CORNER=$$corner DEF_IN=$(SLICE_FINAL)/fdc_slice.def LEF_FILES="$(SLICE_LEFS)" \
	    SPEF_OUT=$(SLICE_BUILD)/views/fdc_slice_$$corner.spef \
	    $(SLICE_EXTRACT) $(SLICE_COMMON)/extract_def.tcl > $(SLICE_BUILD)/views/extract_$$corner.log || exit 1; \
	  CORNER=$$corner DB_IN=$(SLICE_RESULTS)/6_final.odb SDC_IN=$(SLICE_FINAL)/fdc_slice.sdc \
	    SPEF_IN=$(SLICE_BUILD)/views/fdc_slice_$$corner.spef \
	    VIEW_DIR=$(SLICE_BUILD)/views LIB_DIR=$(SLICE_ROOT)/build/lib \
	    $(SLICE_PNR) $(SLICE_FLOW)/views.tcl || exit 1; \
	  python3 $(SLICE_ROOT)/scripts/view_header.py --made-by "make slice-views" \
	    --liberty $(SLICE_BUILD)/views/fdc_slice_$$corner.lib || exit 1; \
	done
	cp $(SLICE_FINAL)/fdc_slice.gds $(SLICE_FINAL)/fdc_slice.v $(SLICE_BUILD)/views/
	# TopMetal1 holds nothing but the supply straps, which are pins, so the
	# blanket obstruction there goes: the top joins the straps and routes
	# between them.
	awk '/^ *OBS/ { obs = 1 } obs && /^ *LAYER / { skip = ($$2 == "TopMetal1") } \
	  obs && /^ *END *$$/ { obs = 0; skip = 0 } !skip' $(SLICE_BUILD)/views/fdc_slice.lef \
	  > $(SLICE_BUILD)/views/fdc_slice.lef.new
	mv $(SLICE_BUILD)/views/fdc_slice.lef.new $(SLICE_BUILD)/views/fdc_slice.lef
	python3 $(SLICE_ROOT)/scripts/view_header.py --made-by "make slice-views" --lef $(SLICE_BUILD)/views/fdc_slice.lef
	touch $@

# Slack at the slow and fast corners, clock skew and area of each stage so far
SLICE_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
slice-report:
	mkdir -p $(SLICE_BUILD)/reports
	for stage in 3_place 4_cts 5_1_grt 5_route 6_final; do \
	  [ -f $(SLICE_RESULTS)/$$stage.odb ] || continue; \
	  DB_IN=$(SLICE_RESULTS)/$$stage.odb SDC_IN=$(SLICE_SDC) FDC_SCAN_FREE=1 \
	    TREE_BUILT=$$([ $$stage = 3_place ] && echo 0 || echo 1) \
	    ROUTED=$$(case $$stage in 5_route|6_final) echo 1;; *) echo 0;; esac) \
	    SLOW_LIB_FILES="$(SLICE_ROOT)/build/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	      $(SLICE_SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	      $(SLICE_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
	    FAST_LIB_FILES="$(SLICE_ROOT)/build/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	      $(SLICE_SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
	      $(SLICE_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" \
	    $(SLICE_PNR) $(SLICE_FLOW)/report.tcl > $(SLICE_BUILD)/reports/$$stage.txt || exit 1; \
	done

slice-clean:
	rm -rf $(SLICE_BUILD)/orfs $(SLICE_STAMPS)
