# RELEASE 1.1 SOURCES
# The frozen RTL, testbench, reference model and vectors stay as release 1.0
# left them, so that make rebuilds the 1.0 database. The ECO's changes are
# patches in eco/, applied in name order to a copy under build/eco/src.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN := rtl tb model tests

.PHONY: eco-tree eco-patch

eco-tree: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(shell git ls-files $(ECO_FROZEN) 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_FROZEN) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Writes eco/fdc_top_1_1.patch from the frozen files and an edited copy in
# ECO_EDIT (by default the applied tree), for the files under ECO_FROZEN.
ECO_EDIT ?= $(ECO_SRC)
eco-patch:
	scripts/eco_patch.sh $(ECO_EDIT) eco/fdc_top_1_1.patch $(ECO_FROZEN)

# SYNTHESIS OF THE 1.1 RTL
# The reference of the ECO's equivalence checks, synthesized as the top was
ECO_BUILD := $(BUILD)/fdc_top_eco
ECO_SYNTH := $(ECO_BUILD)/synth

.PHONY: synth-top-eco
synth-top-eco: $(ECO_SYNTH)/fdc_top.v

$(ECO_SYNTH)/fdc_top.v: $(ECO_SRC)/.applied constraints/fdc_top_func.sdc constraints/fdc_top_ports.sdc \
		constraints/fdc_environment.sdc $(SYNTH_SCRIPT) $(DONT_USE_LIST) \
		$(wildcard $(SLICE_VIEWS)/fdc_slice_slow.lib $(SLICE_VIEWS)/fdc_slice.lef) | lib
	mkdir -p $(ECO_SYNTH)
	$(SYNTH_RUN) top=fdc_top sdc=constraints/fdc_top_func.sdc out=$(ECO_SYNTH) \
		lib_dir=$(LIB_DIR) dont_use=$(DONT_USE_LIST) threads=$(SYNTH_THREADS) blackbox=fdc_slice \
		resets=rst_core_n,rst_cam_n,rst_ahb_n \
		$(if $(wildcard $(SLICE_VIEWS)/fdc_slice_slow.lib),macro_lib=$(SLICE_VIEWS)/fdc_slice_slow.lib) \
		$(if $(wildcard $(SLICE_VIEWS)/fdc_slice.lef),macro_lef=$(SLICE_VIEWS)/fdc_slice.lef) \
		$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) 2>&1 | tee $(ECO_SYNTH)/synth.log; exit $${PIPESTATUS[0]}
