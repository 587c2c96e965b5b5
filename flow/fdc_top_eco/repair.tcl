source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco_change.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(ECO_NETLIST_HOOK)

# TIMING REPAIR
# The router's own estimate of the new long nets read up to 0.25 ns more
# slack than sign-off's extraction, so they are repaired here against an
# exact extraction with that margin. Only the new cells and the nets that
# they touch are within reach; released cells stay locked.
set block [ord::get_db_block]
set released {}
set names [open $::env(ECO_LOCKED) r]
foreach name [split [string trim [read $names]] \n] {
  dict set released $name 1
}
close $names
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set fenced {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend fenced $net
  }
}

fdc_eco_close 0.5 0.05

foreach net $fenced {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
