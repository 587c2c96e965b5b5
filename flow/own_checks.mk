SHELL := /bin/bash
BUILD ?= build
LIB_DIR ?= $(BUILD)/lib

# SIGN-OFF RESULTS OF BOTH LEVELS
SLICE_SIGNOFF ?= $(BUILD)/fdc_slice_signoff/full
TOP_SIGNOFF ?= $(BUILD)/fdc_top_signoff/full
SLICE_SIGNOFF_G2 ?= $(BUILD)/signoff/fdc_slice_g2
TOP_SIGNOFF_G2 ?= $(BUILD)/signoff/fdc_top_g2

.PHONY: flat-timing flat-timing-g2 flat-timing-case ir-sum ir-sum-g2 ir-sum-case

# FLAT TIMING
FLAT_BUILD := $(BUILD)/flat
FLAT_STA ?= sta
FLAT_THREADS ?= 4
FLAT_CASE_PERIOD ?= 6.0
FLAT_RUN = python3 scripts/flat_timing.py --lib-dir $(LIB_DIR) \
	--sram-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib \
	--sta "$(FLAT_STA)" --threads $(FLAT_THREADS)

# The cells are timed with the flow platform's Liberty, as in sign-off.
flat-timing: | $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
	mkdir -p $(FLAT_BUILD)
	$(FLAT_RUN) --lib-dir $(FLOW_HOME)/platforms/ihp-sg13g2/lib \
		--top-dir $(TOP_SIGNOFF) --slice-dir $(SLICE_SIGNOFF) --out $(FLAT_BUILD) \
		2>&1 | tee $(FLAT_BUILD)/flat_timing.log; exit $${PIPESTATUS[0]}

# Grade 2 on the same layouts, with its own constraints, against the levels'
# grade 2 runs. The figures go to build/flat/grade2.
flat-timing-g2: | $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
	mkdir -p $(FLAT_BUILD)/grade2
	$(FLAT_RUN) --lib-dir $(FLOW_HOME)/platforms/ihp-sg13g2/lib --constraints constraints/grade2 \
		--top-dir $(TOP_SIGNOFF_G2) --slice-dir $(SLICE_SIGNOFF_G2) --out $(FLAT_BUILD)/grade2 \
		2>&1 | tee $(FLAT_BUILD)/flat_timing_g2.log; exit $${PIPESTATUS[0]}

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

# FILTER PATHS AT GRADE 2
# make top-paths with the grade 2 constraints of the same hand-off folder,
# whose netlist and SPEF serve both grades. The figures go to paths/grade2.
.PHONY: top-paths-g2

top-paths-g2:
	$(MAKE) top-paths TOP_PATHS_GRADE=grade2 TOP_PATHS_OUT=$(TOP_BUILD)/reports/paths/grade2

# COUPLING OVER THE PARTITIONS
# Neither level extracts the coupling between the top's TopMetal1 wires and
# the partition wires under them. The estimate per net is added to ground on
# both sides, in a copy of the partition SPEF for each instance and in a copy
# of the top SPEF, and the flat timing is run without and with them.
COUPLING_BUILD := $(BUILD)/coupling
COUPLING_CONSTRAINTS ?= constraints
COUPLING_FACTOR ?= 2
COUPLING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
COUPLING_SLICE_LEF ?= $(BUILD)/fdc_top/slice/fdc_slice.lef
COUPLING_SPEF = python3 scripts/coupling_spef.py --factor $(COUPLING_FACTOR)
COUPLING_SLICE_SPEF = $(COUPLING_SPEF) --design fdc_slice
COUPLING_TOP_SPEF = $(COUPLING_SPEF) --design fdc_top --instances top
COUPLING_FLAT = $(FLAT_RUN) --lib-dir $(FLOW_HOME)/platforms/ihp-sg13g2/lib \
	--constraints $(COUPLING_CONSTRAINTS) --top-dir $(TOP_SIGNOFF) --slice-dir $(SLICE_SIGNOFF)
COUPLING_CASE_NET ?= clknet_0_clk
# The top net with the largest estimate of the last make coupling-bound,
# because the top's net names change with every layout
COUPLING_CASE_TOP_NET ?= $(shell awk -F, '$$1 == "top" && $$3 > most { most = $$3; net = $$2 } END { print net }' \
	$(BUILD)/coupling/estimates.csv 2>/dev/null)
COUPLING_CASE_FF ?= 2000
COUPLING_CASE_TOP_FF ?= 4000
.PHONY: coupling-bound coupling-bound-g2 coupling-bound-case

coupling-bound:
	rm -rf $(COUPLING_BUILD)/estimates.csv $(COUPLING_BUILD)/spef $(COUPLING_BUILD)/uncoupled $(COUPLING_BUILD)/coupled
	mkdir -p $(COUPLING_BUILD)/spef
	python3 scripts/over_partition_routes.py --def $(TOP_SIGNOFF)/layout/final.def --slice-lef $(COUPLING_SLICE_LEF) \
		--slice-def $(SLICE_SIGNOFF)/layout/final.def --out $(COUPLING_BUILD)/over_partition_routes.rst \
		--estimates $(COUPLING_BUILD)/estimates.csv
	$(foreach corner,$(COUPLING_CORNERS),$(COUPLING_SLICE_SPEF) --spef $(SLICE_SIGNOFF)/parasitics/$(corner).spef \
		--estimates $(COUPLING_BUILD)/estimates.csv --out '$(COUPLING_BUILD)/spef/{instance}_$(corner).spef' && \
		$(COUPLING_TOP_SPEF) --spef $(TOP_SIGNOFF)/parasitics/$(corner).spef \
		--estimates $(COUPLING_BUILD)/estimates.csv --out '$(COUPLING_BUILD)/spef/{instance}_$(corner).spef' &&) true
	$(COUPLING_FLAT) --out $(COUPLING_BUILD)/uncoupled > $(COUPLING_BUILD)/uncoupled.log 2>&1 \
		|| { tail -n 40 $(COUPLING_BUILD)/uncoupled.log; exit 1; }
	tail -n 1 $(COUPLING_BUILD)/uncoupled.log
	$(COUPLING_FLAT) --instance-spef '$(COUPLING_BUILD)/spef/{instance}_{corner}.spef' \
		--top-spef '$(COUPLING_BUILD)/spef/top_{corner}.spef' \
		--out $(COUPLING_BUILD)/coupled --against $(COUPLING_BUILD)/uncoupled \
		2>&1 | tee $(COUPLING_BUILD)/coupled.log; exit $${PIPESTATUS[0]}

# The same estimates on the grade 2 runs, timed with the grade 2 constraints
coupling-bound-g2:
	$(MAKE) --no-print-directory coupling-bound COUPLING_BUILD=$(BUILD)/coupling_g2 \
		COUPLING_CONSTRAINTS=constraints/grade2 SLICE_SIGNOFF=$(SLICE_SIGNOFF_G2) TOP_SIGNOFF=$(TOP_SIGNOFF_G2)

# All must fail: an estimate for a net that the partition does not have, a
# SPEF line that cannot be read, COUPLING_CASE_FF on the clock root of
# u_slice1, an estimate for a net that the top does not have, the partition
# SPEF given as the top's, and COUPLING_CASE_TOP_FF on a top net over the
# partitions.
coupling-bound-case:
	test -n "$(COUPLING_CASE_TOP_NET)"
	rm -rf $(COUPLING_BUILD)/case && mkdir -p $(COUPLING_BUILD)/case/spef
	printf 'instance,net,fF\nu_slice1,%s,1\nu_slice1,no_such_net,1\n' $(COUPLING_CASE_NET) \
		> $(COUPLING_BUILD)/case/unknown.csv
	! $(COUPLING_SLICE_SPEF) --spef $(SLICE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		--estimates $(COUPLING_BUILD)/case/unknown.csv --out '$(COUPLING_BUILD)/case/spef/{instance}_unknown.spef' \
		> $(COUPLING_BUILD)/case/unknown.log 2>&1
	grep 'not in .*: no_such_net' $(COUPLING_BUILD)/case/unknown.log
	sed '0,/^\*RES$$/s//*RESISTANCE/' $(SLICE_SIGNOFF)/parasitics/slow_1p08V_125C.spef > $(COUPLING_BUILD)/case/bad_line.spef
	! $(COUPLING_SLICE_SPEF) --spef $(COUPLING_BUILD)/case/bad_line.spef --estimates $(COUPLING_BUILD)/case/unknown.csv \
		--out '$(COUPLING_BUILD)/case/spef/{instance}_bad_line.spef' > $(COUPLING_BUILD)/case/bad_line.log 2>&1
	grep 'unreadable line' $(COUPLING_BUILD)/case/bad_line.log
	rm $(COUPLING_BUILD)/case/bad_line.spef
	printf 'instance,net,fF\nu_slice1,%s,%s\n' $(COUPLING_CASE_NET) $(COUPLING_CASE_FF) > $(COUPLING_BUILD)/case/root.csv
	$(foreach corner,$(COUPLING_CORNERS),$(COUPLING_SLICE_SPEF) --spef $(SLICE_SIGNOFF)/parasitics/$(corner).spef \
		--estimates $(COUPLING_BUILD)/case/root.csv --out '$(COUPLING_BUILD)/case/spef/{instance}_$(corner).spef' &&) true
	! $(COUPLING_FLAT) --instance-spef '$(COUPLING_BUILD)/case/spef/{instance}_{corner}.spef' \
		--only func_slow_1p08V_125C func_fast_1p32V_m40C --out $(COUPLING_BUILD)/case/root \
		> $(COUPLING_BUILD)/case/root.log 2>&1
	grep '^FAIL  func_.*/group/' $(COUPLING_BUILD)/case/root.log
	tail -n 1 $(COUPLING_BUILD)/case/root.log
	printf 'instance,net,fF\ntop,%s,1\ntop,no_such_top_net,1\n' $(COUPLING_CASE_TOP_NET) \
		> $(COUPLING_BUILD)/case/top_unknown.csv
	! $(COUPLING_TOP_SPEF) --spef $(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		--estimates $(COUPLING_BUILD)/case/top_unknown.csv --out '$(COUPLING_BUILD)/case/spef/{instance}_unknown.spef' \
		> $(COUPLING_BUILD)/case/top_unknown.log 2>&1
	grep 'not in .*: no_such_top_net' $(COUPLING_BUILD)/case/top_unknown.log
	! $(COUPLING_TOP_SPEF) --spef $(SLICE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		--estimates $(COUPLING_BUILD)/case/top_unknown.csv --out '$(COUPLING_BUILD)/case/spef/{instance}_design.spef' \
		> $(COUPLING_BUILD)/case/top_design.log 2>&1
	grep 'of design fdc_slice, not fdc_top' $(COUPLING_BUILD)/case/top_design.log
	printf 'instance,net,fF\ntop,%s,%s\n' $(COUPLING_CASE_TOP_NET) $(COUPLING_CASE_TOP_FF) > $(COUPLING_BUILD)/case/top_net.csv
	$(COUPLING_TOP_SPEF) --spef $(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		--estimates $(COUPLING_BUILD)/case/top_net.csv --out '$(COUPLING_BUILD)/case/spef/{instance}_slow_1p08V_125C.spef'
	! $(COUPLING_FLAT) --top-spef '$(COUPLING_BUILD)/case/spef/top_{corner}.spef' \
		--only func_slow_1p08V_125C --out $(COUPLING_BUILD)/case/top_net > $(COUPLING_BUILD)/case/top_net.log 2>&1
	grep '^FAIL  func_slow_1p08V_125C/setup/group/' $(COUPLING_BUILD)/case/top_net.log
	tail -n 1 $(COUPLING_BUILD)/case/top_net.log

# SUMMED IR DROP
IR_SUM_BUILD := $(BUILD)/ir_sum

ir-sum:
	mkdir -p $(IR_SUM_BUILD)
	python3 scripts/ir_sum.py --slice $(SLICE_SIGNOFF) --top $(TOP_SIGNOFF) \
		2>&1 | tee $(IR_SUM_BUILD)/ir_sum.log; exit $${PIPESTATUS[0]}

# Grade 2 draws more current, so its drop is summed on its own runs
ir-sum-g2:
	$(MAKE) --no-print-directory ir-sum IR_SUM_BUILD=$(BUILD)/ir_sum_g2 \
		SLICE_SIGNOFF=$(SLICE_SIGNOFF_G2) TOP_SIGNOFF=$(TOP_SIGNOFF_G2)

# The top's copied report has a VDD drop of 3.1%, which must fail the sum.
ir-sum-case:
	mkdir -p $(IR_SUM_BUILD)
	! python3 scripts/ir_sum.py --slice tests/cases/ir_sum_high/fdc_slice --top tests/cases/ir_sum_high/fdc_top \
		> $(IR_SUM_BUILD)/case.log 2>&1
	grep '^FAIL  sum/VDD ' $(IR_SUM_BUILD)/case.log
	tail -n 1 $(IR_SUM_BUILD)/case.log

# STRICT ANTENNA DECK
# The kit's antenna deck lets any diffusion on a net protect it, also a
# driver that only a higher metal joins. The copy made here in the build
# folder counts a layer's metal only while no diffusion is joined below it,
# and lists every gate from ANTENNA_LISTED on, so that the worst ratios show.
# A ratio of ANTENNA_LIMIT or more fails. The deck runs on one core and takes
# half an hour on the top, so make signoff starts it beside other steps.
ANTENNA_DECK_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_LISTED ?= 100
ANTENNA_LIMIT := 200
ANTENNA_THREADS ?= 1
.PHONY: antenna-strict-fdc_slice antenna-strict-fdc_top antenna-strict-case

antenna-strict-fdc_slice antenna-strict-fdc_top: antenna-strict-%:
	rm -rf $(BUILD)/antenna_strict/$* && mkdir -p $(BUILD)/antenna_strict/$*
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" \
	  -e "s/^ant_b_ratio = drc_rules\['Ant_b'\].to_f/ant_b_ratio = (\$$listed || drc_rules['Ant_b']).to_f/" \
	  $(ANTENNA_DECK_DIR)/antenna.drc > $(BUILD)/antenna_strict/$*/strict.drc
	grep -q 'listed ||' $(BUILD)/antenna_strict/$*/strict.drc
	klayout -b -r $(BUILD)/antenna_strict/$*/strict.drc \
	  -rd input=$(abspath $(BUILD)/$*/final/$*.gds) -rd topcell=$* \
	  -rd report=$(abspath $(BUILD)/antenna_strict/$*/antenna.lyrdb) -rd listed=$(ANTENNA_LISTED) \
	  -rd threads=$(ANTENNA_THREADS) > $(BUILD)/antenna_strict/$*/deck.log 2>&1
	python3 scripts/antenna_ratios.py $(BUILD)/antenna_strict/$*/antenna.lyrdb --listed-from $(ANTENNA_LISTED) \
	  --limit $(ANTENNA_LIMIT) | tee $(BUILD)/antenna_strict/$*/ratios.txt; exit $${PIPESTATUS[0]}

# The report in tests/cases has one gate over the limit
antenna-strict-case:
	! python3 scripts/antenna_ratios.py tests/cases/antenna_strict_bad.lyrdb --listed-from 100 --limit $(ANTENNA_LIMIT)

# TRIGGER OUTPUTS
# The trigger report of the final top, judged at each grade. The report's
# timer ends without an error code, so the check also fails when a port,
# its slack or the sequencer line is missing. The finished top is taken as
# it stands: the report must not rebuild the layout for another grade.
TRIGGER_BUILD := $(BUILD)/trigger
TRIGGER_THREADS ?= 4
TRIGGER_REPORT = $(MAKE) --no-print-directory -o $(TOP_STAMPS)/finish.done top-trigger-report \
	TOP_THREADS=$(TRIGGER_THREADS)
TRIGGER_CHECK = python3 scripts/trigger_check.py
.PHONY: trigger-check trigger-check-g2 trigger-check-case

trigger-check: TRIGGER_GRADE := standard
trigger-check: TRIGGER_SDC := constraints/fdc_top_func.sdc
trigger-check-g2: TRIGGER_GRADE := grade2
trigger-check-g2: TRIGGER_SDC := constraints/grade2/fdc_top_func.sdc
trigger-check trigger-check-g2:
	rm -rf $(TRIGGER_BUILD)/$(TRIGGER_GRADE) && mkdir -p $(TRIGGER_BUILD)/$(TRIGGER_GRADE)
	$(TRIGGER_REPORT) TOP_SDC=$(abspath $(TRIGGER_SDC)) > $(TRIGGER_BUILD)/$(TRIGGER_GRADE)/run.log 2>&1
	cp $(TOP_BUILD)/reports/trigger.txt $(TRIGGER_BUILD)/$(TRIGGER_GRADE)/trigger.txt
	$(TRIGGER_CHECK) $(TRIGGER_BUILD)/$(TRIGGER_GRADE)/trigger.txt

# Both must fail: the grade 2 report with 7.5 ns of output delay on the
# trigger outputs, and the same report without its slack table.
trigger-check-case:
	rm -rf $(TRIGGER_BUILD)/case && mkdir -p $(TRIGGER_BUILD)/case
	printf 'source %s\nset_output_delay {*}$$core -max 7.5 [get_ports {trig_line trig_strobe[*]}]\n' \
		$(abspath constraints/grade2/fdc_top_func.sdc) > $(TRIGGER_BUILD)/case/budget.sdc
	$(TRIGGER_REPORT) TOP_SDC=$(abspath $(TRIGGER_BUILD)/case/budget.sdc) > $(TRIGGER_BUILD)/case/run.log 2>&1
	cp $(TOP_BUILD)/reports/trigger.txt $(TRIGGER_BUILD)/case/budget.txt
	! $(TRIGGER_CHECK) $(TRIGGER_BUILD)/case/budget.txt > $(TRIGGER_BUILD)/case/budget.log
	grep '^FAIL  slack/trig_line ' $(TRIGGER_BUILD)/case/budget.log
	sed '/(output)/d' $(TRIGGER_BUILD)/case/budget.txt > $(TRIGGER_BUILD)/case/no_slack.txt
	! $(TRIGGER_CHECK) $(TRIGGER_BUILD)/case/no_slack.txt > $(TRIGGER_BUILD)/case/no_slack.log
	grep '^FAIL  slack/trig_line  no slack' $(TRIGGER_BUILD)/case/no_slack.log

# RECORD OF THE SIGN-OFF RUNS
# Runs that end side by side each rewrite runs/signoff.csv, so after
# make signoff with SIGNOFF_RECORD=1 every recorded figure of all four runs
# must still be in it.
RECORD_RUNS ?= $(SLICE_SIGNOFF) $(SLICE_SIGNOFF_G2) $(TOP_SIGNOFF) $(TOP_SIGNOFF_G2)
.PHONY: record-check record-check-case

record-check:
	python3 scripts/record_check.py $(RECORD_RUNS)

# Must fail: the record without the top's rows
record-check-case:
	mkdir -p $(BUILD)/record_case
	grep -v '^fdc_top,' runs/signoff.csv > $(BUILD)/record_case/signoff.csv
	! python3 scripts/record_check.py --csv $(BUILD)/record_case/signoff.csv $(TOP_SIGNOFF) \
		> $(BUILD)/record_case/check.log
	grep '^FAIL  fdc_top ' $(BUILD)/record_case/check.log

# DOCUMENT TABLES
# The pin table of the integration note and the routing over the partitions
# in the plan, from the routed top
DOC_BUILD := $(BUILD)/docs
.PHONY: doc-tables over-partition-case

doc-tables:
	mkdir -p $(DOC_BUILD)
	python3 scripts/pin_table.py $(BUILD)/fdc_top/final/fdc_top.def > $(DOC_BUILD)/pin_table.rst
	python3 scripts/over_partition_routes.py --out $(DOC_BUILD)/over_partition_routes.rst

# The routing table must refuse a top without partitions
over-partition-case:
	mkdir -p $(DOC_BUILD)
	! python3 scripts/over_partition_routes.py --def tests/cases/over_partition_no_slice.def > $(DOC_BUILD)/case.log 2>&1
	grep 'no instance of fdc_slice' $(DOC_BUILD)/case.log
