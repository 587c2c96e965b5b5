SYNTH_CMD ?= gatesyn
PNR_CMD ?= laypnr
SIM_CMD ?= poppy
EQUIV_CMD ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_CMD) $(SYNTH_SCRIPT)

# The layout flow wants the router's full path
PNR_EXE := $(shell command -v $(PNR_CMD))
