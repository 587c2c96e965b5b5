# SIMULATION
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 1800
SIM_BATCH = $(SIM_CMD) sim --threads $(SIM_THREADS) -nospecify
SIM_NETLIST_WRITER = $(PNR_EXE) -no_init -exit -threads $(SIM_THREADS) $(CURDIR)/flow/common/write_netlist.tcl
SIM_STAGES := 3_place 4_cts 5_1_grt 5_2_route 5_3_fillcell 5_route 6_1_fill 6_final
sim_newest_db = $(firstword $(shell ls -t $(wildcard $(foreach stage,$(SIM_STAGES),\
  $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/$(stage).odb)) 2>/dev/null))

# SCAN SHIFT
# The netlist of each level's newest database is shifted in the shift mode
# with cell models read from the kit's Liberty, and the top with the
# partition's own layout netlist in all four places.
SCAN_BUILD := $(BUILD)/scan_sim
SCAN_RUN = python3 tests/scan/run_scan.py --timeout $(SIM_TIMEOUT) \
  --simulator "$(SIM_BATCH) --top scan_tb -f" --write-netlist "$(SIM_NETLIST_WRITER)"
SCAN_SLICE = --level fdc_slice --db "$(call sim_newest_db,fdc_slice)" --chains $(BUILD)/fdc_slice/scan/chains.txt

.PHONY: scan-sim scan-sim-slice scan-sim-top scan-sim-case

scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice:
	$(SCAN_RUN) $(SCAN_SLICE) --work $(SCAN_BUILD)/fdc_slice

scan-sim-top:
	$(SCAN_RUN) --level fdc_top --db "$(call sim_newest_db,fdc_top)" --chains $(BUILD)/fdc_top/scan/chains.txt \
	  --partition-db "$(call sim_newest_db,fdc_slice)" --partition-chains $(BUILD)/fdc_slice/scan/chains.txt \
	  --work $(SCAN_BUILD)/fdc_top

# The SCD pin in the middle of partition chain 2 is tied low in a copy of the
# netlist, and chain 2 alone must fail.
scan-sim-case:
	$(SCAN_RUN) $(SCAN_SLICE) --cut 2 --work $(SCAN_BUILD)/case

# UNKNOWNS AFTER RESET
# Each level runs from an unknown state as RTL, as its synthesized netlist
# and as the netlist of its newest layout database.
XCHECK_BUILD := $(BUILD)/xcheck
XCHECK_RUN = python3 tests/xcheck/run_xcheck.py --timeout $(SIM_TIMEOUT) --write-netlist "$(SIM_NETLIST_WRITER)"
XCHECK_SLICE = $(XCHECK_RUN) --level fdc_slice --simulator "$(SIM_BATCH) --top xcheck_slice_tb -f"

.PHONY: xcheck xcheck-slice xcheck-top xcheck-case

xcheck: xcheck-slice xcheck-top

xcheck-slice: $(SLICE_SYNTH)/fdc_slice.v
	$(XCHECK_SLICE) --work $(XCHECK_BUILD)/fdc_slice \
	  --rtl $(SLICE_RTL) --netlist $(SLICE_SYNTH)/fdc_slice.v --layout-db "$(call sim_newest_db,fdc_slice)"

xcheck-top: $(TOP_SYNTH)/fdc_top.v $(SLICE_SYNTH)/fdc_slice.v
	$(XCHECK_RUN) --level fdc_top --simulator "$(SIM_BATCH) --top xcheck_top_tb -f" --work $(XCHECK_BUILD)/fdc_top \
	  --rtl $(TOP_RTL) --netlist $(TOP_SYNTH)/fdc_top.v $(SLICE_SYNTH)/fdc_slice.v \
	  --layout-db "$(call sim_newest_db,fdc_top)" --partition-db "$(call sim_newest_db,fdc_slice)"

# A copy of the partition RTL whose lbl_valid keeps no reset value must fail
# on lbl_valid alone.
xcheck-case:
	$(XCHECK_SLICE) --work $(XCHECK_BUILD)/case --rtl $(SLICE_RTL) \
	  --drop-reset fdc_slice_classify.sv lbl_valid --expect-fail lbl_valid

# FILTER_COUNT SATURATION
# A preload run, in which the counter is deposited near its top between label
# lines; a copy of the RTL whose counter wraps must fail.
FILTER_PRELOAD = python3 tests/filter/run_preload.py --design designs/fdc_top.json \
  --simulator "$(SIM_BATCH) --top fdc_top_preload_tb -f" --timeout $(SIM_TIMEOUT)
.PHONY: filter-preload filter-preload-case

filter-preload:
	$(FILTER_PRELOAD) --work $(BUILD)/filter_preload/run

filter-preload-case:
	$(FILTER_PRELOAD) --work $(BUILD)/filter_preload/case --saturation-case


# PARTITION CLOCK GATES
# A core reset in a line, then pixels with no configuration transfer. Each
# case patches a copy of the RTL and must fail on the named check.
GATING_RUN = python3 tests/gating/run_gating.py --simulator "$(SIM_BATCH) --top fdc_top_gating_tb -f" \
  --timeout $(SIM_TIMEOUT)
.PHONY: gating gating-case

gating:
	$(GATING_RUN) --work $(BUILD)/gating/run

gating-case:
	$(GATING_RUN) --work $(BUILD)/gating/short_hold --patch tests/gating/short_hold.patch \
	  --expect-fail 'clock stopped with lbl_valid high'
	$(GATING_RUN) --work $(BUILD)/gating/reset_shut --patch tests/gating/reset_shut.patch \
	  --expect-fail 'reset 1'
	$(GATING_RUN) --work $(BUILD)/gating/held_open --patch tests/gating/held_open.patch \
	  --expect-fail 'partition 1 clock passed'
	$(GATING_RUN) --work $(BUILD)/gating/slot2_unpatched --patch tests/gating/slot2_unpatched.patch \
	  --expect-fail 'partition 2 pair 2 took gain'
	$(GATING_RUN) --work $(BUILD)/gating/slot5_match --patch tests/gating/slot5_match.patch \
	  --expect-fail 'pair 13 took gain'

# RESET CROSSINGS
# Fabric, core and camera resets against wire delays between the top's
# modules. The case target runs the same benches on release 1.3's RTL, where
# every run must fail on its named check.
CROSSING_RUN = python3 tests/crossing/run_crossing.py --simulator "$(SIM_BATCH) --top fdc_top_crossing_tb -f" \
  --timeout $(SIM_TIMEOUT)
.PHONY: crossing-sims crossing-sims-case

crossing-sims:
	$(CROSSING_RUN) --work $(BUILD)/crossing/run

crossing-sims-case:
	$(CROSSING_RUN) --work $(BUILD)/crossing/release_1.3 --release d8684a1
