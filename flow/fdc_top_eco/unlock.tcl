source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# The released cells, locked since the netlist change, are placed cells again.
set block [ord::get_db_block]
set names [open $::env(ECO_LOCKED) r]
set count 0
foreach name [split [string trim [read $names]] \n] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    incr count
  }
}
close $names
puts "unlock: $count released cells placed again"

# The router's own check of the final routes, which the layout gate reads
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
