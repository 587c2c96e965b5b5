# Slack and area of one stage, with the stage's own SDC.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB_IN)
if { [info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT) } {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_IN)
if { [info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT) } {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { [info exists ::env(ROUTED)] && $::env(ROUTED) } {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

puts "SETUP"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay max -corner slow -fields {fanout cap slew}
puts "HOLD"
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_checks -path_delay min -corner slow -format end -group_path_count 5
puts "CLOCK"
report_clock_skew
puts "AREA"
report_design_area
