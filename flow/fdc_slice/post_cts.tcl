# Port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists and repair is held back until then.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] sram_clocks.tcl]

repair_timing_helper
detailed_placement
check_placement -verbose
