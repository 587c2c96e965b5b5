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
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# The router's report of the final routes, which the layout gate reads. Its
# last pass has nothing left to route and counts violations as the flow's
# own routing step does: the supply straps beside the partitions' TopMetal1
# obstructions (6 on release 1.0 too) are left to the GDS checks.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0
