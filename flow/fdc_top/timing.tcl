define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB_IN)

# After the tree the port budgets count from the mean clock arrival
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
source $::env(SDC_IN)
if {$::env(CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
report_tns -digits 3
report_wns -digits 3
foreach group {clk_core clk_cam clk_ahb asynchronous} {
  report_checks -path_group $group -corner slow -path_delay max -format end -group_path_count 3
}
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 3

# HOLD AT THE FAST CORNER
report_tns -min -digits 3
report_worst_slack -min -digits 3
report_checks -corner fast -path_delay min -format end -group_path_count 5
