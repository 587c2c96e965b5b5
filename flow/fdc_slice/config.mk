PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_DIR    := $(PROJECT_ROOT)/flow/fdc_slice
SLICE_BUILD  := $(PROJECT_ROOT)/build/fdc_slice
export PROJECT_ROOT

export DESIGN_NAME     = fdc_slice
export DESIGN_NICKNAME = fdc_slice

include $(PROJECT_ROOT)/flow/common/platform.mk

# INPUTS
# flow.mk passes the netlist and the SDC, so that a stand-in can take their place.
export SYNTH_NETLIST_FILES ?= $(SLICE_BUILD)/synth/fdc_slice.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/fdc_slice_func.sdc
export WORK_HOME           ?= $(SLICE_BUILD)/orfs

# The flow leaves scan_en and scan_mode free, so that shift paths get hold repair.
export FDC_SCAN_FREE = 1

# FLOORPLAN
# The side is derived in floorplan.tcl. The core keeps one row at the south
# and north edges and five sites at the west and east edges.
export SLICE_SIDE   ?= 1314
export CORE_INSET_X  = 2.4
export CORE_INSET_Y  = 3.78
export DIE_AREA  = 0 0 $(SLICE_SIDE) $(SLICE_SIDE)
export CORE_AREA = $(CORE_INSET_X) $(CORE_INSET_Y) \
  $(shell echo "$(SLICE_SIDE) - $(CORE_INSET_X)" | bc) $(shell echo "$(SLICE_SIDE) - $(CORE_INSET_Y)" | bc)
export TARGET_UTILIZATION = 0.62

export POST_FLOORPLAN_TCL  = $(SLICE_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_DIR)/pins.tcl
export TAPCELL_TCL         = $(SLICE_DIR)/rows.tcl
export PDN_TCL             = $(SLICE_DIR)/pdn.tcl
export MACRO_HALO          = 10
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)

# POWER GRID
# TopMetal1 straps continue in the top, so their pitch divides the
# partition step of SLICE_SIDE + 30 um.
export STRAP_PITCH      = 84
export STRAP_VDD_OFFSET = 21
export STRAP_VSS_OFFSET = 63

# Metal5 strap positions are counted in rows from the core's south edge.
# Half rows put them midway between two rails.
export CORE_STRAP_WIDTH   = 1.6
export CORE_STRAP_ROWS    = 14
export CORE_STRAP_VSS_ROW = 4.5
export CORE_STRAP_VDD_ROW = 11.5

# PLACEMENT
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(SLICE_DIR)/pin_diodes.tcl
export SCAN_CHAIN_COUNT  = 4
export SCAN_CHAIN_FILE   = $(SLICE_BUILD)/scan/chains.txt
export SCAN_NO_END_PATTERN = *stage1*

# CLOCK TREE
# Registers on port paths must stay within 3 % of the period (235 ps) of the
# mean clock arrival at every corner. The bound holds the whole tree well
# inside that, routing included.
export CTS_SKEW_LIMIT = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_DIR)/post_cts.tcl
export SLICE_SDC_FILE = $(SDC_FILE)

# ROUTING
# Antennas left after detailed routing get diodes and another routing pass.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

include $(PROJECT_ROOT)/tools/layout.mk
