TOP_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_TOOLS_DIR)/layout.mk

# TOP ECO
# The top's timing ECO on the routed database uses the router's own repair
export TOP_ECO_HOOK = $(TOP_TOOLS_DIR)/layout_top_eco.tcl
