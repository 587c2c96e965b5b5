# ORFS settings used by both fdc_slice and fdc_top. A level's config.mk sets
# PROJECT_ROOT before including this file.

export PLATFORM = ihp-sg13g2

COMMON_DIR := $(PROJECT_ROOT)/flow/common
LIB_DIR    := $(PROJECT_ROOT)/build/lib
SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# CELLS AND MACROS
# The restricted copies of the cell library come from flow/lib.
export SC_LEF = $(LIB_DIR)/sg13g2_stdcell.lef

SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS += $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS  += $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

export SLOW_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib) \
  $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib) \
  $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib) \
  $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS ?= slow fast

# Drive-16 cells stay in the library for the clock tree only.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_buf_16 sg13g2_inv_16

# FLOORPLAN
export MAKE_TRACKS   = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export LOAD_ADDITIONAL_FILES = 0
export REMOVE_ABC_BUFFERS ?= 0

# CLOCK TREE
# Liberty limits fanout to 8, and that binds the tree's leaves as well.
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE ?= 100
export HOLD_SLACK_MARGIN ?= 0.1
export SETUP_SLACK_MARGIN ?= 0

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FINISHING
# Decap cells break rule M1.b, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
