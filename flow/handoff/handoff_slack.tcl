# Worst slack of one corner from the hand-off netlist and SPEF, with the
# constraints as sign-off reads them.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The helper's arrival queries leave reduced nets that keep their first
# loads, so the parasitics are read again once the SDC has run.
read_spef $::env(SPEF)

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
