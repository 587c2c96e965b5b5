# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again before the
# timing repair that the flow would otherwise run inside its CTS step.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

estimate_parasitics -placement
source [file join [file dirname [info script]] sram_clocks.tcl]

repair_timing_helper
source [file join [file dirname [info script]] crossing_repair.tcl]
detailed_placement
