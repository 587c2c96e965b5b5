PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR      := $(PROJECT_ROOT)/flow/fdc_top
TOP_BUILD    := $(PROJECT_ROOT)/build/fdc_top
export PROJECT_ROOT

export DESIGN_NAME     = fdc_top
export DESIGN_NICKNAME = fdc_top

include $(PROJECT_ROOT)/flow/common/platform.mk

# INPUTS
# flow.mk passes the netlist, the SDC and the partition views.
export SYNTH_NETLIST_FILES ?= $(TOP_BUILD)/synth/fdc_top.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/grade2/fdc_top_func.sdc
export WORK_HOME           ?= $(TOP_BUILD)/orfs
SLICE_LEF      ?= $(PROJECT_ROOT)/build/fdc_slice/views/fdc_slice.lef
SLICE_SLOW_LIB ?= $(PROJECT_ROOT)/build/fdc_slice/views/fdc_slice_slow.lib
SLICE_FAST_LIB ?= $(PROJECT_ROOT)/build/fdc_slice/views/fdc_slice_fast.lib
SLICE_GDS      ?= $(PROJECT_ROOT)/build/fdc_slice/views/fdc_slice.gds

export ADDITIONAL_LEFS      += $(SLICE_LEF)
export ADDITIONAL_SLOW_LIBS  = $(SLICE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS  = $(SLICE_FAST_LIB)
export ADDITIONAL_LIBS       = $(SLICE_SLOW_LIB)
export ADDITIONAL_GDS       += $(SLICE_GDS)

# The flow leaves scan_en and scan_mode free, so that shift paths get hold repair.
export FDC_SCAN_FREE = 1

# FLOORPLAN
# The die follows from the partition size in floorplan.tcl.
export PRE_FLOORPLAN_TCL   = $(TOP_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(TOP_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export TAPCELL_TCL         = $(TOP_DIR)/rows.tcl
export PDN_TCL             = $(TOP_DIR)/pdn.tcl

# Signals may use TopMetal1 between the supply straps, also over the
# partitions, which have nothing but their straps there: without it the
# column channel overflows. TopMetal2 is the chip's.
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
# The 83 camera pins packed at the track pitch overflowed the die edge.
export PLACE_PINS_ARGS      = -min_distance 5
export SCAN_CHAIN_FILE      = $(TOP_BUILD)/scan/chains.txt
export PLACE_DENSITY        = 0.60
export GPL_TIMING_DRIVEN    = 1
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/common/dont_use.tcl

# DESIGN REPAIR
# Repair keeps 10% under every capacitance limit. The partition's output
# pins allow 300 fF, and one routed net of u_slice3 reached 307 fF when
# repair had sized it to the limit on estimated wires. The layout's SDC
# (layout.sdc) holds those pins to 250 fF as well.
export CAP_MARGIN = 10

# CLOCK TREE
# Registers on port paths must stay within 3 % of the period (235 ps) of the
# mean arrival. Unbounded, the tree spent 2 ns of skew on data paths.
export CTS_SKEW_LIMIT = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export TOP_SDC_FILE = $(SDC_FILE)

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/partition_antennas.tcl

include $(PROJECT_ROOT)/tools/layout_top.mk
