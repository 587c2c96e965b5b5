# Timing model and parasitics of one corner, from the final database. Only
# this corner's libraries are loaded, so that no arc takes another corner's
# delays. The SDC comes without its set_driving_cell lines, because the model
# would otherwise count the port driver into every arc.

set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)

foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_db $::env(DB_IN)

# PARASITICS
read_spef $::env(SPEF_IN)

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC helper
# measures only once it is told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
